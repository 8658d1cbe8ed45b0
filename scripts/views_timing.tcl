# Each corner is written in a session of its own. With both corners loaded,
# write_timing_model -scene fast wrote the slow corner's delays on flow-run10 (pclk to
# apb_prdata[0] 2.02 ns at the smallest load, against 0.81 ns when written alone).
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set sdc constraints/pct_evr_$mode.sdc
set spef $views/pct_evr_$corner.spef
foreach file [list $::env(VIEWS_DB) $sdc $spef] {
  if {![file exists $file]} {
    error "$file not found"
  }
}

# LIBERTY
set corner_names {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner stdcell].lib
read_db $::env(VIEWS_DB)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macros} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $corner_names $corner sram].lib
    lappend macros $master
  }
}

# PARASITICS AND CONSTRAINTS

read_spef $spef

# The mode's constraints, with two changes. The clock ports lose the driving cell,
# because the model counts it into every arc and the chip's own clock driver comes on
# top. CORE is removed after reading, because the model drops every arc of a clock that
# starts on an inner pin, which would leave the hit, range and histogram ports bare;
# CLK_TS in hi and CLK_OSC in lo then reach the core flops through the mux with the same
# waveform. clock_tree_built stays unset, so that the port budgets take no reference
# pin: OpenSTA fails later when an input delay with one is deleted along with CORE. The
# model replaces the budgets in any case.
set handle [open $sdc]
set constraints [read $handle]
close $handle
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
  error "no set_driving_cell on all inputs in $sdc"
}
set model_sdc $views/model_$mode.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $model_sdc
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet CORE]]} {
  delete_generated_clock [get_clocks CORE]
}

if {[info exists ::env(VIEWS_EDIT)]} {
  source $::env(VIEWS_EDIT)
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
puts "views: $mode $corner, $unannotated drivers without parasitics"

# MODEL

set library pct_evr_${mode}_$corner
write_timing_model -library_name $library -cell_name pct_evr $views/$library.raw

# The written cell lacks the semicolon after its area and gives VDD and VSS as signal
# inputs. Both are mended here, the supplies as power pins at the corner's voltage.
set handle [open $views/$library.raw]
set model [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage]} {
  error "no nom_voltage in the model of $mode at $corner"
}
if {![regsub {(\n\s*area : [0-9.]+) *\n} $model "\\1;\n" model]} {
  error "no area in the model of $mode at $corner"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pattern $model "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : $supply;\n    }" model]} {
    error "no $supply pin in the model of $mode at $corner"
  }
}
regsub {\n(\s*nom_process)} $model "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n\\1" model
set handle [open $views/$library.lib w]
puts $handle "/* Written by scripts/views_timing.tcl from [file normalize $::env(VIEWS_DB)] */"
puts -nonewline $handle $model
close $handle
file delete $views/$library.raw
