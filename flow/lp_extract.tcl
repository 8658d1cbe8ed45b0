# Parasitics of the repaired lp database, for the repair round of flow/lp_fix.tcl and,
# after that round, for flow/lp_electrical.tcl. The session writes no database, since
# extract_parasitics leaves wires that the detailed router rejects. The unscaled
# extraction serves the fast corner, the scaled one the slow.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

source [file join [file dirname [info script]] cut_resistances.tcl]
puts "lp: [cut_resistances $::env(TECH_LEF)] cut layers take the LEF's via resistance"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/lp_fast.spef
adjust_rc -res_factor $::env(ECO_RC_SCALE) -cc_factor $::env(ECO_RC_SCALE) -gndc_factor $::env(ECO_RC_SCALE)
write_spef $::env(RESULTS_DIR)/lp_slow.spef
