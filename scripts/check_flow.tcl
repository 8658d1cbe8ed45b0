source scripts/open_placed.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# CONSTRAINTS

# Every query in the SDC must find something, so each one is wrapped while it is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/pct_evr_hi.sdc"}]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# Endpoints without a constraint, registers without a clock, loops. Scan inputs of flops
# that no chain reaches yet have no net, and are counted apart until the chains are stitched.
# OpenSTA also lists endpoints that only an asynchronous input reaches, under its
# set_max_delay; those count as constrained when a bounded path reaches them.
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      dict set floating [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}
proc bounded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  return [expr {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6}]
}

# A combinational loop passes when the SDC cuts it: one of its arcs, from an input to the
# output of the same cell, is disabled by a constraint (report_disabled_edges).
sta::redirect_string_begin
report_disabled_edges
set disabled_report [sta::redirect_string_end]
set cut_arcs {}
foreach line [split $disabled_report \n] {
  if {[llength $line] >= 4 && "constraint" in [split [string map {, { }} [lrange $line 3 end]]]} {
    lappend cut_arcs "[lindex $line 0]/[lindex $line 1] [lindex $line 0]/[lindex $line 2]"
  }
}
proc cut_by_sdc {objects} {
  set pins [lsearch -all -inline -glob $objects */*]
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    if {"$from $to" in $::cut_arcs} {
      return 1
    }
  }
  return 0
}

set unstitched 0
foreach problem [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  if {[string match "*combinational loop*" [lindex $problem 0]] && [cut_by_sdc [lrange $problem 1 end]]} {
    puts "note: loop cut by the SDC: [lrange $problem 1 end]"
    continue
  }
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {[dict exists $floating $object]} {
      incr unstitched
    } elseif {[bounded $object]} {
      continue
    } else {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    fail "[lindex $problem 0] [lrange $objects 0 19]"
  }
}
if {$unstitched} {
  puts "note: $unstitched scan inputs wait for the chains"
}

# MACROS

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [lsearch $macros $first]+1 end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES

# Every supply pin of every instance is on VDD or VSS.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

puts "check_flow: [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
