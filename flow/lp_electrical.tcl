# LAST ELECTRICAL REPAIR ON THE REPAIRED LP DATABASE
#
# The ECO sessions repair slew and capacitance on placement estimates, and the repair round
# of flow/lp_fix.tcl routes nets again after them. lp-run16's repaired database then read,
# in sign-off, two data nets over their capacitance limit (353 and 343 fF of 300, routes of
# 450 and 700 um) and the clock pin of an SRAM over its slew limit (0.707 ns of 0.595, from
# a clock leaf 730 um of wire away). This round times the repaired database with its own
# extraction (flow/lp_extract.tcl, run again after the repair round), buffers every data
# driver over its capacitance or slew limit at its pin, gives the driver of every clock net
# with a pin over its limit the next larger buffer, and routes the changed nets again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_rework.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(RESULTS_DIR)/lp_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/lp_fast.spef

set block [ord::get_db_block]
eco_report "lp repaired, extracted"
remove_fillers
set before [eco_instances]

eco_routing_setup
limit_top_metal
global_route -start_incremental

# VIOLATORS

# Each pin over a limit, by the extraction, with the net's driver
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set report [sta::redirect_string_end]
puts $report

set drivers [dict create]
foreach line [split $report \n] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
  set pin [string map {[ \\[ ] \\]} [lindex $line 0]]
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set drivers [$net getName] $iterm }
  }
}

# REPAIR

# A data net gets a buffer at its driver's pin, which then drives all of the net's loads,
# as the SRAM outputs in flow/eco.tcl. A clock net keeps its tree: its driver becomes the
# next larger buffer, which the legalizer places beside its old site.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set count 0
dict for {name iterm} $drivers {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {[$net getSigType] eq "CLOCK"} {
    set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
      error "lp: clock net $name is driven by [$inst getName] ([[$inst getMaster] getName]), which has no larger buffer"
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
    puts "lp: clock net $name, [$inst getName] now [lindex $buffer_sizes [expr {$size + 1}]]"
  } else {
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 \
      -location [box_centre [$iterm getBBox]] -buffer_name lp_electrical_buffer_$count
    puts "lp: data net $name, buffer at [$inst getName]/[[$iterm getMTerm] getName]"
  }
  incr count
}
puts "lp: $count nets over a limit repaired"

macro_diodes eco_diode
legalize_new_cells $before
macro_diode_report
eco_report "after electrical repair"

set nets [reroute_changed_nets $before]
puts "lp: electrical round changed [llength $nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_lp_electrical.rpt
route_with_antenna_rounds [list -output_drc $::env(REPORTS_DIR)/lp_electrical_drc.rpt -droute_end_iter 30 -verbose 1] \
  $::env(REPORTS_DIR)/lp_electrical_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
