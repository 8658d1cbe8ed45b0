source scripts/open_placed.tcl
read_sdc constraints/pct_evr_hi.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS AND OUTLINE

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

puts [format "placed cells       %d" $cells]
puts [format "cell area          %.0f um2" $cell_area]
puts [format "macro area         %.0f um2" $macro_area]
puts [format "core               %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "die                %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "utilization        %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# TIMING

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 20 -format end

# CONGESTION

# A global route on the unlegalized placement, for its overflow only
set ::env(MIN_ROUTING_LAYER) [flow_setting MIN_ROUTING_LAYER]
set ::env(MAX_ROUTING_LAYER) [flow_setting MAX_ROUTING_LAYER]
source flow/routing.tcl
set report build/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report -verbose

# PICTURE

set picture build/pct_evr_place.png
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# save_image needs the area spelled out when it runs without a window.
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1600 $picture
puts "picture            $picture"
