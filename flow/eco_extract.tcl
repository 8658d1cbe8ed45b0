# ECO ON THE ROUTED DATABASE, FIRST SESSION: PARASITICS
#
# Extracts the input database for flow/eco.tcl and writes no database: extract_parasitics
# leaves wires that the detailed router rejects as non-orthogonal (DRT-1010, eco-run3).

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/../$::env(ECO_INPUT)/6_final.odb

# The flow's own extraction (6_final.spef) read the worst path of flow-run10 0.78 ns
# faster than sign-off at the slow corner, and the first ECO, repaired against it, came
# out 2.6 ns worse at sign-off than it had seen. Sign-off extracts with the same rules,
# the technology LEF's via resistances and about 11% more resistance and capacitance at
# the slow corner (its wire capacitance, slow over typical, was 1.12 on flow-run10). The
# ECO extracts the same way and scales by ECO_RC_SCALE.
source [file join [file dirname [info script]] cut_resistances.tcl]
puts "eco: [cut_resistances $::env(TECH_LEF)] cut layers take the LEF's via resistance"
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $::env(ECO_RC_SCALE) -cc_factor $::env(ECO_RC_SCALE) -gndc_factor $::env(ECO_RC_SCALE)
write_spef $::env(RESULTS_DIR)/eco_input.spef

