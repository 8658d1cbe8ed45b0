# Setup slack of the worst endpoints in hi at the slow corner, from one source of
# parasitics: a SPEF (as extracted for sign-off), or the flow's estimate at placement or
# global route with the layer RC of CORR_RC. Writes one line per endpoint.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CORR_DB)

set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)

# PARASITICS

set source $::env(CORR_SOURCE)
if {$source eq "placement" || $source eq "global_routing"} {
  source $::env(CORR_RC)
  estimate_parasitics -$source
} elseif {[file exists $source]} {
  read_spef $source
} else {
  error "rc_correlation: no parasitics source $source"
}

# ENDPOINTS

set count $::env(CORR_ENDPOINTS)
set paths [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  error "rc_correlation: [llength $paths] paths found, $count asked"
}
set out [open $::env(CORR_OUT) w]
foreach path $paths {
  set pin [sta::get_full_name [$path pin]]
  set slack [expr {[$path slack] * 1e9}]
  set arrival [expr {[$path data_arrival_time] * 1e9}]
  puts $out [format "%s\t%.4f\t%.4f" $pin $slack $arrival]
}
close $out
puts "rc_correlation: [llength $paths] endpoints, worst [format %.4f [expr {[[lindex $paths 0] slack] * 1e9}]] ns"
