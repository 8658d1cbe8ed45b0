# ECO ON THE ROUTED DATABASE, THIRD SESSION: HOLD IN SHIFT, THEN ROUTING
#
# Reads the second session's repaired database (flow/eco.tcl) with the shift SDC and
# repairs hold there: in shift every register runs on SCAN_CLK, so paths that hi bounds
# without hold (APB to CORE, the scan inputs against a later tree) are timed for hold
# only here (sign-off of the first ECO: -0.038 ns on scan_in[0], -0.014 ns from the APB
# bridge to the CSR). Then the nets that the ECO changed lose their wires, and the design
# is routed again, globally for the guides of those nets and in detail.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_rework.tcl]

read_db $::env(RESULTS_DIR)/eco_hi.odb
# The first session's extraction; nets that the repair created have none and are timed
# with their pin loads only, the optimistic side for setup and the safe side for hold.
read_spef $::env(RESULTS_DIR)/eco_input.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
est::set_parasitics_src placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

eco_report "start (shift)"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
eco_report "after hold repair in shift"
set file [open $::env(RESULTS_DIR)/eco_before.dict]
set before [read $file]
close $file
legalize_new_cells $before

# NETS TO ROUTE AGAIN

set now [eco_instances]
# A net is routed again where a cell on it is new, moved or resized, or where a pin left or
# joined it; the other nets of a touched cell keep their wires. (eco-run6 rerouted every
# net of a touched cell, 21,548 nets, since the scan-enable tree reaches every scan flop.)
set nets [dict create]
set changed 0
proc mark {nets_var name} {
  upvar $nets_var nets
  if {$name eq ""} return
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets $name $net
  }
}
dict for {name place} $now {
  lassign $place x y master pins
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x0 y0 master0 pins0
    if {$x == $x0 && $y == $y0 && $master eq $master0} {
      foreach pin $pins pin0 $pins0 {
        if {$pin ne $pin0} { mark nets $pin; mark nets $pin0 }
      }
      continue
    }
  }
  incr changed
  foreach pin $pins { mark nets $pin }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $nets] nets to route again"

# ROUTING

# The global router routes the nets without wires, for their guides. Incremental global
# routing from the guides kept in the database ran over 38 minutes in its maze stage on
# the first ECO run; this takes under a minute.
eco_routing_setup
limit_top_metal
global_route -congestion_iterations 30 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS

# The nets routed again here had no antenna repair: flow-run15's routed database had no
# antenna violation by the flow's check, and its ECO database four in sign-off (two hit
# inputs, an SRAM data input and one more); flow-run14's ECO had four as well. Up to two
# rounds of diodes and routing, as the main flow runs after its own detailed routing.
# The ECO keeps the clock nets as they are, but a diode serves a clock net as it serves
# any other, and flow-run18's ECO stopped here on a kept net (ODB-0373 on the scan clock
# into CORE's delay cell), so the keep is lifted for the antenna rounds.
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}
set antenna_rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(RESULTS_DIR)/../$::env(ECO_INPUT)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
