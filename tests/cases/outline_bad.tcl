set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# A 300 um notch out of the north-east corner of a die 20 um taller, 1.385:1
set notch [expr {300 * $dbu}]
set top [expr {[$die yMax] + 20 * $dbu}]
set corners [odb::new_Points]
foreach {x y} [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [expr {$top - $notch}] \
    [expr {[$die xMax] - $notch}] [expr {$top - $notch}] [expr {[$die xMax] - $notch}] $top \
    [$die xMin] $top] {
  $corners push [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $corners]

# The core 250 um shorter, which raises the aspect to about 1.6 and the utilization
# by some 8 points
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 250 * $dbu}]]
