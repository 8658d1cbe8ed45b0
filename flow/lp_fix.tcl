# REPAIR ROUND ON THE REPAIRED LP DATABASE
#
# The ECO sessions repair hold and electrical misses but no setup. lp-run2's routed
# database read -0.008 ns of setup in hi at the slow corner (a score lane's square sum,
# behind nine hold cells) and -0.068 ns at hist_valid. This round times the database with
# its own extraction (flow/lp_extract.tcl), repairs setup with margin and then hold, keeps
# every cell that was there where it is, shares the SRAMs' tie cells, routes again the
# nets whose pins changed, and fills.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_rework.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]
source [file join [file dirname [info script]] clock_pad.tcl]

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(RESULTS_DIR)/lp_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/lp_fast.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use sg13g2_buf_1

set block [ord::get_db_block]
eco_report "lp routed, extracted"
report_checks -path_delay max -group_path_count 3 -format end

# The clock network and the spares stay as they are.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
remove_fillers
set before [eco_instances]

# SCAN CLOCK PADS

# In shift the CLK_TS root's sinks reached 3.503 ns on lp-run6b's routed database, after
# CORE's latest at 3.465 ns, and set the shift skew (0.615 ns against 0.6). The last delay
# cell on that root's scan input becomes a buffer of the same width, about 0.15 ns faster
# (LP_FIX_PAD_SWAPS: cell:master), so that the root's sinks fall inside CORE's window.
# Only the scan clock passes it.
foreach swap [split $::env(LP_FIX_PAD_SWAPS) " "] {
  lassign [split $swap :] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "lp: no cell $name to swap"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Nets that the round changes get parasitics estimated from placement; the others keep
# the extracted ones. An ECO round on extracted wires read within 50 ps of sign-off's
# slack on 1.1, so a tenth of a nanosecond of setup margin is kept.
est::set_parasitics_src placement

# The outline check read 53.98% on lp-run10, 0.02 points inside its band, so hold cells
# with slack to spare in every mode go first (flow/hold_trim.tcl). This comes before the
# global router starts to follow the changes, because the router cannot follow a merge
# of two routed nets (GRT-0703).
set slack_files [list $::env(RESULTS_DIR)/hold_slack_lo.txt $::env(RESULTS_DIR)/hold_slack_shift.txt]
puts "lp: [trim_hold_cells $::env(LP_FIX_TRIM_MARGIN) $slack_files] hold cells removed"

# The global router follows the changes, as an ECO round wants it (without it a resize
# stopped in the router's net callback on 1.1's ECO).
eco_routing_setup
limit_top_metal
global_route -start_incremental

# CORE's skew read 0.692 ns in hi and lo and 0.712 ns in shift on lp-run10 against 0.6.
# The early branches are padded ahead of the timing repair, which then mends what the
# later clock costs (flow/clock_pad.tcl). The pads come after the router has started to
# follow the changes: nets made before that were left unrouted on lp-run10c.
puts "lp: [pad_early_clocks $::env(LP_FIX_CLOCK_TARGET) $::env(LP_FIX_CLOCK_LIMIT) sg13g2_buf_2] clock pad buffers"
eco_report "after hold trim and clock pads"

repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -verbose

# Hold at the fast corner read 0.057 ns lower in sign-off than here on lp-run4 (+0.043
# against a 0.1 ns margin), so this round keeps 0.15 ns.
repair_timing -hold -hold_margin $::env(LP_FIX_HOLD_MARGIN) -setup_margin 0.0 -verbose
eco_report "after timing repair"

# The outline check read 54.23% utilization on lp-run6b against 52% within 2 points.
# Sharing the SRAMs' tie cells takes about 0.26 points off, without a change to timing.
# It must come before legalization: the detailed placer reads the rows once there, and
# filler placement on lp-run8 left the removed cells' sites empty (21 NWell notches).
puts "lp: [share_macro_ties 40 8] tie cells removed on the SRAM pin edges"

legalize_new_cells $before
eco_report "after legalization"

set nets [reroute_changed_nets $before]
puts "lp: repair round changed [dict size [dict filter [eco_instances] script {name place} {expr {![dict exists $before $name]}}]] new cells, [llength $nets] nets to route again"

foreach net [$block getNets] { $net setDoNotTouch 0 }
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_lp_fix.rpt

# The round's routes get antenna rounds, as the ECO's own routes do. On lp-run13 the round
# left one Metal2 violation on a pass-through data input (ratio 292.64 against 200) that
# only the final check reported, and sign-off failed on it.
route_with_antenna_rounds [list -output_drc $::env(REPORTS_DIR)/lp_fix_drc.rpt -droute_end_iter 30 -verbose 1] \
  $::env(REPORTS_DIR)/lp_fix_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
