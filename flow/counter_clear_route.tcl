# COUNTER_CLEAR ON THE RELEASED DATABASE, SECOND SESSION: HOLD IN SHIFT, THEN ROUTING
#
# Reads the patched database of flow/counter_clear.tcl with the shift SDC and repairs
# hold on the new nets, where every register runs on SCAN_CLK. Then the nets whose pins
# changed lose their wires and are routed again. flow/counter_clear_antennas.tcl
# repairs their antennas and fills.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(RESULTS_DIR)/counter_clear_hi.odb
read_spef $::env(RESULTS_DIR)/eco_input.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
est::set_parasitics_src placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
eco_report "start (shift)"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
eco_report "after hold repair in shift"

set file [open $::env(RESULTS_DIR)/eco_before.dict]
set before [read $file]
close $file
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

# NETS TO ROUTE AGAIN

# A net is routed again where a cell on it is new or was swept, or where a pin left or
# joined it. Released cells do not move.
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
  if {$x != $x0 || $y != $y0} { error "counter_clear: released cell $name moved" }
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
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "counter_clear: $added cells new, $removed released cells gone, [dict size $nets] nets to route again"
set file [open $::env(RESULTS_DIR)/counter_clear_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

# ROUTING

# As in the released ECO: the global router routes the nets without wires, for their
# guides, and the detailed router keeps the other wires. The keep set for the repair is
# lifted first.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
eco_routing_setup
global_route -congestion_iterations 30 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/counter_clear_routed.odb
