# COUNTER_CLEAR ON THE RELEASED DATABASE, THIRD SESSION: PARASITICS OF THE ROUTED ECO
#
# Extracts the routed ECO database of flow/counter_clear_route.tcl as flow/eco_extract.tcl
# extracts the released one, for the repair round of flow/counter_clear_fix.tcl, and
# writes no database (extract_parasitics leaves wires that the detailed router rejects).
# The unscaled extraction serves the fast corner, the scaled one the slow corner.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/counter_clear_routed.odb

source [file join [file dirname [info script]] cut_resistances.tcl]
puts "counter_clear: [cut_resistances $::env(TECH_LEF)] cut layers take the LEF's via resistance"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/counter_clear_routed_fast.spef
adjust_rc -res_factor $::env(ECO_RC_SCALE) -cc_factor $::env(ECO_RC_SCALE) -gndc_factor $::env(ECO_RC_SCALE)
write_spef $::env(RESULTS_DIR)/counter_clear_routed_slow.spef
