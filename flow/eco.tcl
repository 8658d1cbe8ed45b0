# ECO ON THE ROUTED DATABASE, SECOND SESSION: REPAIR IN HI
#
# Repairs the routed database against the parasitics of flow/eco_extract.tcl: buffers at
# the ports that meet logic directly, a clock buffer level where a tree buffer drives more
# than eight sinks, a delay cell ahead of the APB reset synchronizer, slew, capacitance
# and fanout (repair_design) and hold (repair_timing), with the clock nets left alone.
# Writes the repaired, unrouted changes for flow/eco_route.tcl, which repairs hold in
# shift and routes.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
source [file join [file dirname [info script]] eco_rework.tcl]

# ECO_INPUT names the variant whose final database is repaired.
set input ../$::env(ECO_INPUT)
load_design $input/6_final.odb $input/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [eco_instances]
set file [open $::env(RESULTS_DIR)/eco_before.dict w]
puts $file $before
close $file

# PARASITICS

# flow/eco_extract.tcl extracted the input as sign-off does at the slow corner, in a
# session of its own, since extract_parasitics leaves wires in the database that the
# detailed router then rejects as non-orthogonal (DRT-1010, eco-run3).
read_spef $::env(RESULTS_DIR)/eco_input.spef
eco_report "start ($::env(ECO_INPUT), extracted and scaled by $::env(ECO_RC_SCALE))"

remove_fillers

# PORT BUFFERS AND CLOCK FANOUT

# The main flow has both since flow-run11. On flow-run15's routed database three inputs
# (hit3_data[20], [21] and [30]) still met a cell other than a buffer, and got one here.
set port_buffers [buffer_bare_ports eco]
set clock_splits [split_clock_fanout eco]

# CLOCK NETS

# The repair leaves the clock network alone: every net from a clock port through buffers,
# inverters, muxes and clock gates to the register clock pins, the scan clock's included,
# which hi times as data. In eco-run5, repair_design put a buffer into the CORE trunk and
# the repair in hi resized the scan clock's buffers, so that in shift SCAN_CLK reached
# CLK_PT's registers 1 ns later and 117 port registers missed hold.
proc clock_nets {block} {
  set queue {}
  foreach port {clk_ts clk_osc pclk clk_pt scan_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # registers, latches and SRAMs end the tree; through a clock gate only from CLK
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(sdf|df|dl[lh])} $master]} continue
      if {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return [dict values $seen]
}
set clock_nets [clock_nets $block]
foreach net $clock_nets { $net setDoNotTouch 1 }

puts "eco: $port_buffers port buffers, $clock_splits clock buffers split, [llength $clock_nets] clock nets kept as they are"

# SRAM OUTPUTS

# The SRAMs' Liberty gives their read-data outputs no max_capacitance, while sign-off holds
# an output to the largest load of its delay tables, 0.064 pF in every SRAM view of this
# block. flow-run15's ECO database left two FIFO read-data nets at 111 and 84 fF (slow
# corner), routed around the macro, whose placement estimates stayed under the limit, so
# repair_design, which works on those estimates, never saw them. Here every SRAM output
# whose extracted load is over 90% of the limit gets a buffer at its pin, which the
# legalizer puts on the nearest free site. The limit stays set for the repair below.
set sram_outputs [get_pins -hierarchical {*u_macro/A_DOUT* *u_macro/B_DOUT*}]
set sram_macros [lsort -unique [lmap pin $sram_outputs {get_full_name [get_cells -of_objects $pin]}]]
if {[llength $sram_macros] != 9} {
  error "eco: SRAM outputs found on [llength $sram_macros] macros, expected 9"
}
set sram_names [lmap pin $sram_outputs {get_full_name $pin}]
set_max_capacitance [expr {0.9 * 0.064}] $sram_outputs
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set sram_buffers 0
foreach line [split $cap_report \n] {
  if {![string match *VIOLATED* $line] || [lindex $line 0] ni $sram_names} continue
  set iterm [sta::sta_to_db_pin [get_pins [lindex $line 0]]]
  insert_buffer -net [get_nets -of_objects [get_pins [lindex $line 0]]] -buffer_cell sg13g2_buf_4 \
    -location [box_centre [$iterm getBBox]] -buffer_name eco_sram_buffer_$sram_buffers
  puts "eco: buffer at [lindex $line 0], [lindex $line 2] pF extracted"
  incr sram_buffers
}
set_max_capacitance 0.064 $sram_outputs
puts "eco: $sram_buffers SRAM outputs buffered; limit 0.064 pF on [llength $sram_outputs] outputs of [llength $sram_macros] macros"

# REPAIR

# Nets that the repair changes get parasitics estimated from placement; the others keep
# the extracted ones. The global-route source fails here on nets whose guides, read back
# from the routed database, miss pins (RSZ-0074). Set after the buffers above, since
# insert_buffer stops on a floating-point exception in the detailed placer's legality
# check once a source is set.
est::set_parasitics_src placement

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# scan_en and test_mode are constants in every mode's SDC, and repair_design leaves a
# constant net alone, so the 7,297 scan-enable pins kept one driver (flow-run10). Their
# case analysis is lifted for the electrical repair and set again, as the hi SDC has it,
# before timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_report "after repair_design"

# No setup repair: in eco-run5 it reached -0.268 ns in this view, with placement
# estimates on the nets it changed, and sign-off then read -2.252 ns with TNS -106 ns
# against flow-run10's -2.360 and -71 ns. The setup miss stays for the placement.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
eco_report "after hold repair"

# Only the new and resized cells are legalized. On lp-run6b a free legalization moved 709
# cells, the ECO route took 1,240 nets, and its detailed routing took a quarter of an hour
# an iteration from its fifth on.
legalize_new_cells $before
write_db $::env(RESULTS_DIR)/eco_hi.odb
