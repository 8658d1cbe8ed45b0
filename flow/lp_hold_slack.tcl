# Hold slack at the output of every delay cell in one mode, for the repair round's
# trim of hold cells (flow/hold_trim.tcl)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(HOLD_SLACK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(RESULTS_DIR)/lp_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/lp_fast.spef

set channel [open $::env(HOLD_SLACK_FILE) w]
foreach inst [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
  set name [get_full_name $inst]
  puts $channel "$name [get_property [get_pins $name/X] slack_min]"
}
close $channel
