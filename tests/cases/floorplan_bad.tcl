set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Half B's even bank turned pins down, away from the bank channel, in the same place
set bank [lindex [macros_of RM_IHPSG13_1P_1024x64_*] 2]
set before [$bank getBBox]
lassign [list [$before xMin] [$before yMin]] x y
$bank setPlacementStatus PLACED
$bank setOrient R0
set after [$bank getBBox]
lassign [$bank getLocation] origin_x origin_y
$bank setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
$bank setPlacementStatus FIRM

# Plane 1's FIFO 30 um closer to plane 0, which narrows their channel to about 170 um
set fifo [lindex [macros_of RM_IHPSG13_2P_256x32_*] 1]
lassign [$fifo getLocation] origin_x origin_y
$fifo setPlacementStatus PLACED
$fifo setLocation $origin_x [expr {$origin_y + 30 * $dbu}]
$fifo setPlacementStatus FIRM

# The histogram valid moved to the north edge
set die [$block getDieArea]
place_pin -pin_name hist_valid -layer Metal2 -location [list 1000.32 [expr {[$die yMax] / double($dbu) - 0.5}]] -pin_size {0.2 1.0}

# One scan flop's scan input left open, which cuts its chain there
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

# Another scan flop's scan enable moved from the scan_en tree to the test_mode net
set moved 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [incr moved] == 2} {
    set sce [$inst findITerm SCE]
    $sce disconnect
    $sce connect [[$block findBTerm test_mode] getNet]
    break
  }
}
