# HOLD IN SHIFT AT GLOBAL ROUTE

# The flow times hi, where every CLK_PT port and the scan paths between roots are
# bounded without hold or against other clocks. In shift every register runs on
# SCAN_CLK, and flow-run12 missed hold there on 114 endpoints at sign-off (pt_in_data to
# the first pass-through stage, -0.201 ns at the slow corner). OpenSTA keeps no way to
# drop a read SDC, so this session reads the global-route database with the shift SDC
# alone, repairs hold with the global-route estimate, routes the block globally again for
# the new cells' guides, and writes the database back. Setup in hi is checked again by
# sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(HOLD_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

eco_routing_setup
global_route -congestion_iterations 30
estimate_parasitics -global_routing
eco_report "shift before hold repair"

repair_timing -hold -hold_margin $::env(HOLD_SHIFT_MARGIN) -setup_margin 0.0 -verbose
macro_diodes grt_diode
detailed_placement
check_placement
global_connect
macro_diode_report

global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_shift.rpt
estimate_parasitics -global_routing
eco_report "shift after hold repair"

write_db $::env(RESULTS_DIR)/5_1_grt.odb
