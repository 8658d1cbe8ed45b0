read_db $::env(SDF_DB)

# LIBERTY
# The corner's kit cells and every SRAM that the database holds
set corner $::env(SDF_CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { error "write_sdf: unknown corner '$corner' (slow or fast)" }
lassign [dict get $views $corner] cell_lib sram_suffix
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$cell_lib.lib
set sram_libs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_libs} {
    lappend sram_libs $master
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_${sram_suffix}.lib
  }
}
puts "write_sdf: $corner corner, [llength $sram_libs] SRAM views"

# PARASITICS
# Extracted here from the routes with the platform's rules, the technology LEF's via
# resistances and a per-corner scale, the way the ECO extracts at the slow corner
# (flow/eco_extract.tcl). SDF_SPEF reads a SPEF instead.
if {[info exists ::env(SDF_SPEF)] && $::env(SDF_SPEF) ne ""} {
  read_spef $::env(SDF_SPEF)
  puts "write_sdf: parasitics from $::env(SDF_SPEF)"
} else {
  set tech [[ord::get_db] getTech]
  set layer ""
  set cut 0
  set vias 0
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set handle [open $platform/lef/sg13g2_tech.lef]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0 }
    if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut 1 }
    if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr vias
    }
  }
  close $handle
  if {$vias < 6} { error "write_sdf: $vias cut layers with a resistance in the technology LEF" }

  set scale $::env(SDF_RC_SCALE)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale

  # The timer takes the extraction only through a SPEF.
  set spef [file rootname $::env(SDF_OUT)].spef
  write_spef $spef
  read_spef $spef
  puts "write_sdf: extracted, $vias cut layers with the LEF's via resistance, RC scaled by $scale"
}

# Clocks propagate, so the slews into the clock mux and the tree are those of the built tree.
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# UNANNOTATED DRIVERS
# Drivers of nets without a load (dummy clock loads, unused SRAM outputs, the two unread
# address bits) have no parasitics and need none. Any other would get no wire delay.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unloaded 0
set loaded {}
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} { incr unloaded } else { lappend loaded $name }
}
puts "write_sdf: $unloaded unannotated drivers without a load, [llength $loaded] with loads"
if {[llength $loaded] > 0} { error "write_sdf: loaded nets without parasitics: [lrange $loaded 0 9]" }

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUT)
