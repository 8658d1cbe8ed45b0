# The signed-off database: FINAL_RESULTS from the Makefile, else the lp_eco variant.
set results build/flow/results/ihp-sg13g2/pct_evr/lp_eco
if {[info exists ::env(FINAL_RESULTS)] && $::env(FINAL_RESULTS) ne ""} {
  set results $::env(FINAL_RESULTS)
}
set database $results/6_final.odb
if {[info exists ::env(OUTLINE_DB)] && $::env(OUTLINE_DB) ne ""} {
  set database $::env(OUTLINE_DB)
}
if {![file exists $database]} {
  puts "ERROR $database not found"
  puts "OUTLINE FAIL"
  exit 1
}
read_db $database

if {[info exists ::env(OUTLINE_EDIT)]} {
  source $::env(OUTLINE_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc check {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

# TARGETS

# The outline is sized at 52% from the synthesized cells. Placement, the tree, hold
# cells and repair add to the cells after that, about one point for the 3,300 such cells
# that the cell budget counts, so the routed block may stand two points either side.
set target_utilization 0.52
set utilization_tolerance 0.02

# The die is the outline handed to the chip. Its margins are set on the track grid
# around the frozen core, which moves the aspect by under 0.0005.
set target_aspect 1.4
set aspect_tolerance 0.001

# The supply ring (two 5 um rings 2 um apart, 2 um off the core) sits in the margin.
set core_margin 14.0

# SIZES

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts [format "INFO die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" $die_width $die_height \
  $core_width $core_height [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}]]

# OUTLINE

set outline [$block getDieAreaPolygon]
check "rectangular outline" [$outline isRect] "[[$outline getPoints] size] points, the closing one included"

set margins [list [expr {([$core xMin] - [$die xMin]) / $dbu}] [expr {([$core yMin] - [$die yMin]) / $dbu}] \
  [expr {([$die xMax] - [$core xMax]) / $dbu}] [expr {([$die yMax] - [$core yMax]) / $dbu}]]
check "core margin" [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin}] \
  [format "west %.2f south %.2f east %.2f north %.2f um, at least %.1f" {*}$margins $core_margin]

set aspect [expr {$die_width / $die_height}]
check "die aspect" [expr {$die_width > $die_height && abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "%.4f with the long side %s, target %.1f within %.3f east-west" $aspect \
    [expr {$die_width > $die_height ? "east-west" : "north-south"}] $target_aspect $aspect_tolerance]

# UTILIZATION

# Fill and decap cells are spacers in this kit and are left out. Antenna cells and
# every other standard cell count.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $cells $cell_area $macro_area [expr {$core_width * $core_height}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

puts "OUTLINE [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
