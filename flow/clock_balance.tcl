# CORE TREE BALANCE

# flow/core_tree.tcl gives every group the same number of leaves, not the same wire, and
# the branch into the FIFO column also passes the repeaters of the long-wire repair. On the
# placement of lp-run5 the FIFO column's sinks arrived 0.80 ns after the readout's, and on
# lp-run6's 1.02 ns. First the latest branch is made faster: the drivers above the latest
# sink are sized up, and its repeaters moved, one step at a time where that brings the
# latest arrival down. Then each driver of the tree whose whole subtree arrives early gets
# delay cells ahead of its input, level by level from the top, until every CORE sink
# arrives within CORE_BALANCE_WINDOW of the latest one.
#
# The tree is timed here with the platform's RC, not the flow's pessimistic one
# (flow/rc.tcl), which scales long wires up and read the FIFO column 0.4 ns later still.
# On lp-run4's tree the platform's estimate read 2.048 to 2.849 ns, and the routed tree
# 1.922 to 2.679 ns.
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set balance_window $::env(CORE_BALANCE_WINDOW)

# The cells tried, with the most that each added ahead of a tree driver on the placement of
# lp-run5 (slow corner): one is added only where the subtree's latest sink has that much
# room below the latest arrival, and the arrivals are timed again after each.
set balance_steps [list \
  [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] 0.35 \
  [[ord::get_db] findMaster sg13g2_buf_2] 0.17]

# Register and SRAM clock pins below a clock net, through buffers and clock gates
proc balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set passed 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set next [$output getNet]
      if {$next ne "NULL" && [$next getSigType] eq "CLOCK"} {
        lappend sinks {*}[balance_sinks $next]
        set passed 1
      }
    }
    if {!$passed} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict set ::balance_iterms $pin $iterm
      lappend sinks $pin
    }
  }
  return $sinks
}

# The drivers between a sink and the trunk, clock gates left out
proc balance_path {pin} {
  set drivers {}
  set net [[dict get $::balance_iterms $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match core_trunk_* [$driver getName]]} break
    if {![string match *lgcp* [[$driver getMaster] getName]]} {
      lappend drivers $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

proc balance_latest {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  return [list $latest $latest_pin]
}

proc balance_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set balance_drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^core_tree_(\d+)_\d+$} [$inst getName] -> level]} {
    dict lappend balance_drivers $level [list $inst [balance_sinks [[$inst findITerm X] getNet]]]
  }
}
if {![dict size $balance_drivers]} {
  error "clock balance: no CORE tree drivers"
}

set top_level [tcl::mathfunc::max {*}[dict keys $balance_drivers]]
set all_sinks [concat {*}[lmap entry [dict get $balance_drivers $top_level] {lindex $entry 1}]]
estimate_parasitics -placement
lassign [balance_range $all_sinks] earliest latest
puts [format "clock balance: %d sinks from %.3f to %.3f ns" [llength $all_sinks] $earliest $latest]

# LATEST BRANCH

# A step is kept only where it takes 5 ps or more off the latest arrival.
set ::balance_larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set ::balance_step [expr {100 * [$block getDbUnitsPerMicron]}]
set ::balance_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::balance_macros [$inst getBBox]
  }
}

proc balance_free {x y} {
  foreach box $::balance_macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# The changes that may speed up a driver: a larger size, or for a repeater a move
proc balance_tries {driver} {
  set tries {}
  set master [[$driver getMaster] getName]
  if {[dict exists $::balance_larger $master]} {
    lappend tries [list size $master [dict get $::balance_larger $master]]
  }
  if {![regexp {^(core_tree|clock_leaf)_} [$driver getName]]} {
    lassign [$driver getLocation] x y
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1} {
      set to_x [expr {$x + $dx * $::balance_step}]
      set to_y [expr {$y + $dy * $::balance_step}]
      if {[balance_free $to_x $to_y]} {
        lappend tries [list move [list $x $y] [list $to_x $to_y]]
      }
    }
  }
  return $tries
}

proc balance_apply {driver change value} {
  if {$change eq "size"} {
    $driver swapMaster [[ord::get_db] findMaster $value]
  } else {
    $driver setLocation {*}$value
  }
  estimate_parasitics -placement
}

set balance_changes 0
while {$balance_changes < 40} {
  lassign [balance_latest $all_sinks] latest pin
  set improved 0
  foreach driver [balance_path $pin] {
    foreach try [balance_tries $driver] {
      lassign $try change before after
      balance_apply $driver $change $after
      if {[lindex [balance_latest $all_sinks] 0] <= $latest - 0.005} {
        set improved 1
        break
      }
      balance_apply $driver $change $before
    }
    if {$improved} break
  }
  if {!$improved} break
  incr balance_changes
}
lassign [balance_range $all_sinks] earliest latest
puts [format "clock balance: %d drivers sized up or moved, sinks from %.3f to %.3f ns" $balance_changes $earliest $latest]
set floor [expr {$latest - $balance_window}]

set balance_cells 0
foreach level [lsort -integer -decreasing [dict keys $balance_drivers]] {
  foreach entry [dict get $balance_drivers $level] {
    lassign $entry driver sinks
    set index 0
    while {1} {
      lassign [balance_range $sinks] low high
      set master ""
      foreach {candidate most} $balance_steps {
        if {$floor - $low > 0.03 && $latest - $high >= $most && $floor - $low >= $most / 3} {
          set master $candidate
          break
        }
      }
      if {$master eq ""} break
      set input [$driver findITerm A]
      clock_chain [$input getNet] [list $input] [list $master] [list [$driver getLocation]] \
        [$driver getName]_balance_[incr index]
      incr balance_cells
      estimate_parasitics -placement
    }
  }
  lassign [balance_range $all_sinks] earliest last
  puts [format "clock balance: level %d, %d delay cells, sinks from %.3f to %.3f ns" \
    $level $balance_cells $earliest $last]
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
