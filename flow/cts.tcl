# Every flop and clock gate must still have its clock once the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
    error "clock tree: [$inst getName] lost its clock"
  }
}

source [file join [file dirname [info script]] scan_clock_pads.tcl]

# CLOCK BUFFER FANOUT

source [file join [file dirname [info script]] repair_common.tcl]
puts "cts: [split_clock_fanout split] clock buffers split to fanout 8"

# REPAIR AGAINST THE BUILT TREE

# The SDC's port delays follow the mean clock arrival once the tree exists.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate clones share their enable nets, so fanout is repaired ahead of timing. The
# clones' scan enables joined the scan_en tree after it was built, so its case analysis
# is lifted for this repair as at placement (flow-run12: 1,239 SCE pins over the slew
# limit).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The balance comes after the long-wire repair. On the first start of lp-run6 it came
# before, measured the longest branch unbuffered, and padded the rest of the tree to it.
if {[env_var_exists_and_non_empty CORE_BALANCE_WINDOW]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
