# COUNTER_CLEAR ON THE RELEASED DATABASE, FIRST SESSION: PATCH AND REPAIR IN HI
#
# Copies the changed registers' cones of the patched synthesis into the released routed
# database (the cells listed by flow/counter_clear_cones.py), sweeps the released gates
# that no longer drive anything, places the new cells next to their pins with every
# released cell locked, and repairs the new nets in hi. flow/counter_clear_route.tcl then
# repairs hold in shift and routes.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] repair_common.tcl]

set input ../$::env(ECO_INPUT)
load_design $input/6_final.odb $input/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The start database extracted as sign-off extracts it at the slow corner (flow/eco_extract.tcl)
read_spef $::env(RESULTS_DIR)/eco_input.spef
eco_report "start ($::env(ECO_INPUT), extracted and scaled by $::env(ECO_RC_SCALE))"
remove_fillers
set before [eco_instances]
set file [open $::env(RESULTS_DIR)/eco_before.dict w]
puts $file $before
close $file

# PATCH

# The cones come from the two syntheses; a released net is used again where its name is
# still in the database and its logic is the same as the patched net's.
set nets_file $::env(RESULTS_DIR)/counter_clear_nets_released.txt
set file [open $nets_file w]
foreach net [$block getNets] { puts $file [$net getName] }
close $file
set patch $::env(RESULTS_DIR)/counter_clear_patch.tcl
puts [exec python3 [file join [file dirname [info script]] counter_clear_cones.py] \
  $::env(CC_RELEASED_JSON) $::env(CC_PATCHED_JSON) $nets_file $patch {*}$::env(CC_REGISTERS)]

# Nets named in the patch: new ones are made on first use, released ones must exist.
set touched [dict create]
proc patch_net {where} {
  set block [ord::get_db_block]
  lassign $where kind name port
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "counter_clear: register $name is not in the database" }
      set net [[$inst findITerm $port] getNet]
    }
    port {
      # Logic meets a port only through its buffer.
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[is_buffer [$iterm getInst]]} { set net [[[$iterm getInst] findITerm X] getNet] }
      }
    }
    default {
      error "counter_clear: no net of kind $kind ($where)"
    }
  }
  if {$net eq "NULL"} { error "counter_clear: net $where is not in the database" }
  dict set ::touched [$net getName] $net
  return $net
}

proc cc_cell {name master pins} {
  set master_cell [[ord::get_db] findMaster $master]
  if {$master_cell eq "NULL"} { error "counter_clear: no cell $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $master_cell $name]
  foreach pin $pins {
    lassign $pin mterm where
    if {[lindex $where 0] eq "open"} continue
    [$inst findITerm $mterm] connect [patch_net $where]
  }
  lappend ::new_cells $inst
}

# Register inputs taken from their released cones; the old nets are swept below.
set old_nets {}
proc cc_rewire {name port where} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "counter_clear: register $name is not in the database" }
  set iterm [$inst findITerm $port]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $where]
  lappend ::old_nets $old
}

set new_cells {}
source $patch
puts "counter_clear: [llength $new_cells] cells added, [llength $old_nets] register inputs rewired"

# SWEEP

# A released cell goes when none of its outputs has a load left; antenna diodes are not
# loads. Its input nets are then looked at in turn. Registers, macros and the clock
# network stay whatever they drive.
proc sweepable {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(sdf|df|dl[lh]|s?lgcp|antenna|fill|decap|tie)} $master]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|core_tree|clock_|u_.*_root)} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} { return 0 }
    }
  }
  return 1
}

# Sign-off's placement freeze does not count antenna diodes, so the list holds the logic cells.
set swept {}
set swept_diodes 0
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![sweepable $driver]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {$load ne $iterm} {
          incr swept_diodes
          odb::dbInst_destroy [$load getInst]
        }
      }
    } elseif {[$other getSigType] eq "SIGNAL"} {
      lappend inputs $other
    }
  }
  set outputs [lmap iterm [$driver getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  foreach other $outputs {
    dict unset touched [$other getName]
    odb::dbNet_destroy $other
  }
  lappend queue {*}$inputs
}
set file [open $::env(RESULTS_DIR)/counter_clear_swept.txt w]
puts $file [join [lsort $swept] \n]
close $file
puts "counter_clear: [llength $swept] released cells and $swept_diodes antenna diodes swept"

# PLACEMENT

# Each new cell starts at the centre of the released pins on its nets, taken again over
# the new cells' places until they settle, and the legalizer moves only new cells.
proc pin_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      lassign [$other getAvgXY] ok x y
      if {!$ok} { lassign [$cell getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { dict set placed [$inst getName] 1 }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set point [pin_centre $inst $placed]
    if {![llength $point]} continue
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement

# REPAIR

# Only the new nets and the released nets that gained or lost pins are repaired; every
# other released net is kept as released. The first ECO run, which kept the touched
# released nets too, left six of them over the fanout limit (sign-off: up to 13 of 8).
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {![string match cc_net_* [$net getName]] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}

est::set_parasitics_src placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
eco_report "after the patch"

# The new nets are timed with placement estimates, and the first ECO run's routing left
# one of them 5% over the slew limit, so they are repaired with a wider margin. The
# second run's fanout repair put two sg13g2_buf_1 in a row on the event counter's carry,
# which sign-off read 0.48 ns short, so the weakest buffer is left out.
set_dont_use sg13g2_buf_1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 30 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_report "after repair_design"

# The same run read 0 ns here on paths that sign-off then read 0.48 ns short. Every
# released endpoint has 0.49 ns or more at sign-off, so a margin of 0.45 ns reaches only
# the new paths.
repair_timing -setup -setup_margin 0.45 -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
eco_report "after timing repair"

# A released cell that the repair resized keeps its new size only where that fits its
# old site, since released cells do not move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set master [[ord::get_db] findMaster [lindex [dict get $before $name] 2]]
  if {$master eq [$inst getMaster]} continue
  if {[$master getWidth] == [[$inst getMaster] getWidth]} {
    puts "counter_clear: released cell $name resized to [[$inst getMaster] getName]"
  } else {
    puts "counter_clear: released cell $name kept at [$master getName], not [[$inst getMaster] getName]"
    $inst swapMaster $master
  }
}
detailed_placement
check_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
write_db $::env(RESULTS_DIR)/counter_clear_hi.odb
