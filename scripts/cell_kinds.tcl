# Placed standard cells of a database by kind (make cell-kinds), fill and taps left out.

set database $::env(KINDS_DB)
if {![file exists $database]} {
  puts "ERROR $database not found"
  exit 1
}
read_db $database

proc kind {name master} {
  if {[regexp {^sg13g2_(fill|decap)} $master] || [string match TAP_* $name]} { return "" }
  if {[regexp {^(clkbuf|clkload|core_trunk|core_tree|htree)} $name]} { return "clock tree buffers" }
  if {[string match clock_leaf_* $name]} { return "clock leaf buffers" }
  if {[string match sg13g2_slgcp* $master]} { return "clock gates and clones" }
  if {[string match scan_lockup_* $name]} { return "lockup latches" }
  if {[regexp {^sg13g2_s?df} $master]} { return "flops" }
  if {[regexp {^sg13g2_dlygate} $master] || [string match hold* $name]} { return "hold and delay cells" }
  if {[regexp {^sg13g2_tie} $master]} { return "ties" }
  if {[string match sg13g2_antenna* $master]} { return "antenna diodes" }
  if {[regexp {^(input|output|place_port|eco_port|place_clk)} $name]} { return "port buffers" }
  if {[regexp {^sg13g2_buf} $master]} { return "repair buffers" }
  return "logic"
}

set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set kind [kind [$inst getName] [$master getName]]
  if {$kind eq ""} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr counts $kind
  if {![dict exists $areas $kind]} { dict set areas $kind 0.0 }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}
if {$total == 0} {
  puts "ERROR no standard cells in $database"
  exit 1
}
foreach kind [lsort [dict keys $counts]] {
  puts [format "KIND %-24s %6d cells %10.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "KIND %-24s %6d cells %10.0f um2" total $total $total_area]
