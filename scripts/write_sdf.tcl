read_db $::env(SDF_DB)

# Slow corner Liberty: the kit's cells and every SRAM that the database holds
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_libs} {
    lappend sram_libs $master
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

# Parasitics
# Extracted SPEF from the routed database, or placement estimates for a database that has no routes yet.
if {[info exists ::env(SDF_SPEF)] && $::env(SDF_SPEF) ne ""} {
  read_spef $::env(SDF_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Clocks propagate, so the slews into the clock mux and the tree are those of the built tree.
if {[info exists ::env(SDF_SDC)] && $::env(SDF_SDC) ne ""} {
  read_sdc $::env(SDF_SDC)
  set_propagated_clock [all_clocks]
}

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUT)
