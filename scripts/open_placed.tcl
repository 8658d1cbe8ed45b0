set results build/flow/results/ihp-sg13g2/pct_evr/[expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "lp"}]
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]

read_db $database

# Slow corner Liberty: the kit's cells and every SRAM that the database holds
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_libs} {
    lappend sram_libs $master
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

source flow/rc.tcl

# A setting of flow/config.mk, as written there
proc flow_setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "flow/config.mk does not set $name"
  }
  return $value
}
