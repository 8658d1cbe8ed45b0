# COUNTER_CLEAR ON THE RELEASED DATABASE, THIRD SESSION: ANTENNAS AND FILL
#
# The flow's repair_antennas stops with a segmentation fault in its diode placement
# (RepairAntennas::setDiodeLoc) on the routed ECO database, in a fresh session as well,
# so the diodes are placed here: one beside each gate pin of a violating net, legalized
# with every other cell locked, and the net routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(RESULTS_DIR)/counter_clear_fixed.odb
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# The nets over the ratio, read from the checker's report: the router also moves wires
# of nets that the ECO did not route (the first ECO run left two such nets over the limit).
proc violating {} {
  set report $::env(REPORTS_DIR)/counter_clear_antennas.rpt
  check_antennas -report_file $report
  set found {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} { set net $name }
    if {[string match *VIOLATED* $line] && $net ni $found} { lappend found $net }
  }
  close $file
  return $found
}

eco_routing_setup
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1]
set diodes 0
set nets [violating]
for {set round 1} {[llength $nets] && $round <= 3} {incr round} {
  puts "counter_clear: antenna round $round, [llength $nets] nets: $nets"

  # DIODES
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      set cell [odb::dbInst_create $block $diode cc_diode_$diodes]
      $cell setLocation {*}[[$iterm getInst] getLocation]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[string match cc_diode_* [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  global_connect

  # ROUTING
  global_route -congestion_iterations 30 -verbose
  detailed_route {*}$route_args
  set nets [violating]
}
puts "counter_clear: $diodes diodes, [llength $nets] nets still over the antenna ratio"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(RESULTS_DIR)/../$::env(ECO_INPUT)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
