set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# A 300 um notch out of the north-east corner of the die
set notch [expr {300 * $dbu}]
set corners [odb::new_Points]
foreach {x y} [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [expr {[$die yMax] - $notch}] \
    [expr {[$die xMax] - $notch}] [expr {[$die yMax] - $notch}] [expr {[$die xMax] - $notch}] [$die yMax] \
    [$die xMin] [$die yMax]] {
  $corners push [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $corners]

# The core 250 um shorter, which raises the aspect to about 1.6 and the utilization
# by some 8 points
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 250 * $dbu}]]
