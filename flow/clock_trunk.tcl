# CORE TRUNK

# The test mux that drives CORE sits at the clock pins on the south edge, while the sinks
# centre on the bank channel. A strong buffer beside the mux drives the wire to the
# core's centre, where the last trunk buffer roots the tree (flow/core_tree.tcl). The
# trunk routes on the upper metals with the tree's upper levels (flow/pre_grt.tcl), so a
# buffer every millimetre serves: on the release run four buffers 300 um apart on the
# lower metals took 0.50 ns.
source [file join [file dirname [info script]] repair_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step [expr {1000 * $dbu}]

set root [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_core_root.u_cell] 0]
set root_inst [$block findInst $root]
set root_net [[$root_inst findITerm X] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}

lassign [$root_inst getLocation] start_x start_y
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set span [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {1 + max(1, int(ceil(double($span) / $trunk_step)))}]

set masters {}
set locations {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  lappend masters $buffer_master
  lappend locations [list [expr {$start_x + ($centre_x - $start_x) * ($stage - 1) / ($stages - 1)}] \
    [expr {$start_y + ($centre_y - $start_y) * ($stage - 1) / ($stages - 1)}]]
}
set driver_net [clock_chain $root_net $loads $masters $locations core_trunk]
global_connect
puts "core trunk: $stages buffers over [expr {$span / $dbu}] um, [llength $loads] loads moved to [$driver_net getName]"
