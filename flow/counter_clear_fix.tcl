# COUNTER_CLEAR ON THE RELEASED DATABASE, FOURTH SESSION: REPAIR ROUND ON THE ROUTED ECO
#
# The first two sessions repair the new logic against placement estimates. cc-run3, which
# timed the released nets that gained pins with their released wires, came out of
# sign-off 0.168 ns short on the event counter (its lookup_valid register drove 183 fF
# at a 1.15 ns slew) and one output 4 fF over the capacitance limit. This round reads the
# routed ECO as extracted by flow/counter_clear_extract.tcl, repairs the nets that the ECO
# routed and the cells on them, moves no released cell, and routes again the nets whose
# pins changed. flow/counter_clear_antennas.tcl then repairs antennas and fills.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] repair_common.tcl]

read_db $::env(RESULTS_DIR)/counter_clear_routed.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/../$::env(ECO_INPUT)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The slow corner reads the scaled extraction, the fast corner the unscaled one: on
# cc-run3 this view read hold 0.066 ns against sign-off's 0.043 at the fast corner, and
# 0.085 with the scaled extraction at both.
read_spef -corner slow $::env(RESULTS_DIR)/counter_clear_routed_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/counter_clear_routed_fast.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use sg13g2_buf_1

set block [ord::get_db_block]
eco_report "routed ECO, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -max_slew -max_fanout -violators

# The nets that the ECO routed (flow/counter_clear_route.tcl) and the nets of every cell
# that it added may change; every other net and every released cell on none of those
# nets are kept.
set file [open $::env(RESULTS_DIR)/eco_before.dict]
set released [read $file]
close $file
set free [dict create]
set file [open $::env(RESULTS_DIR)/counter_clear_nets.txt]
foreach name [split [string trim [read $file]] \n] { dict set free $name 1 }
close $file
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $free [$net getName]]} { $net setDoNotTouch 1 }
}
puts "counter_clear: [dict size $free] nets may change"

set before [eco_instances]

# The global router follows the changes from here on, as an ECO round wants it: without
# it, the first resize stopped with a segmentation fault in the router's net callback.
eco_routing_setup
global_route -start_incremental

# OUTPUTS NEAR THEIR CAPACITANCE LIMIT

# cc-run3 left u_coincidence.event_total[0] driving 304 fF of 300, and repair_design,
# which estimates the nets that it looks at from placement, found that net and did not
# change it. Every driver of a net that may change whose extracted load is over its limit
# gets a buffer at its pin, which then drives all of the net's loads.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set cap_buffers 0
foreach line [split $cap_report \n] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
  lassign $line pin limit cap
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {![dict exists $free [[$iterm getNet] getName]]} continue
  insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell sg13g2_buf_4 \
    -location [box_centre [$iterm getBBox]] -buffer_name cc_cap_buffer_$cap_buffers
  puts "counter_clear: buffer at $pin, $cap pF extracted of $limit"
  incr cap_buffers
}

# Released cells keep their size from here on (insert_buffer above
# refuses a driver that is kept): a larger one would not fit its site, and the first
# trial of this round spent its only setup move on upsizing a released register.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Nets that the repair changes get parasitics estimated from placement; the others keep
# the extracted ones. Set after the buffers above, as in flow/eco.tcl, since insert_buffer
# stops in the detailed placer's legality check once a source is set.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_report "after repair_design"
# An ECO round on extracted wires read within 50 ps of sign-off's slack elsewhere, so a
# tenth of a nanosecond of setup margin is kept. The lockup latches borrow and read 0, so
# one of them stays below the margin; the repair gives up on it without a change.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
eco_report "after timing repair"

# The released database has 0.047 ns of hold at the fast corner, on a released path
# (u_binner.write_data to an SRAM); cc-run3 read 0.043 ns there at sign-off, since its new
# wires run beside released clock nets, and 0.066 ns in this view. Every net but the clock
# nets may take a hold buffer where this view reads under 0.075 ns.
# insert_buffer refuses a driver that is kept, so the released cells are free here too;
# a resize that does not fit its site is undone below.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin 0.075 -setup_margin 0.0 -verbose
eco_report "after hold repair of every net"

# A released cell that the repair resized keeps its new size only where that fits its old
# site, since released cells do not move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} continue
  set master [[ord::get_db] findMaster [lindex [dict get $released $name] 2]]
  if {$master eq [$inst getMaster]} continue
  if {[$master getWidth] == [[$inst getMaster] getWidth]} {
    puts "counter_clear: released cell $name resized to [[$inst getMaster] getName]"
  } else {
    puts "counter_clear: released cell $name kept at [$master getName], not [[$inst getMaster] getName]"
    $inst swapMaster $master
  }
}

# Cells that were there before this round stay where they are.
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
eco_report "after legalization"

# NETS TO ROUTE AGAIN

set now [eco_instances]
set nets [dict create]
proc mark {nets_var name} {
  upvar $nets_var nets
  if {$name eq ""} return
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets $name $net
  }
}
set added 0
dict for {name place} $now {
  lassign $place x y master pins
  if {![dict exists $before $name]} {
    incr added
    foreach pin $pins { mark nets $pin }
    continue
  }
  lassign [dict get $before $name] x0 y0 master0 pins0
  if {$x != $x0 || $y != $y0} { error "counter_clear: cell $name moved in the repair round" }
  if {$master ne $master0} { foreach pin $pins { mark nets $pin } }
  foreach pin $pins pin0 $pins0 {
    if {$pin ne $pin0} { mark nets $pin; mark nets $pin0 }
  }
}
set removed 0
dict for {name place} $before {
  if {[dict exists $now $name]} continue
  incr removed
  foreach pin [lindex $place 3] { mark nets $pin }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "counter_clear: repair round added $added cells, removed $removed, [dict size $nets] nets to route again"
set file [open $::env(RESULTS_DIR)/counter_clear_fix_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

# ROUTING, as in flow/counter_clear_route.tcl
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_cc_fix.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt -droute_end_iter 30 -verbose 1
write_db $::env(RESULTS_DIR)/counter_clear_fixed.odb
