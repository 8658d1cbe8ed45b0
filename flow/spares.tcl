# SPARE CELLS

# Each cluster holds the gate kinds that release 1.1's ECO used most, in about its
# proportions, and two antenna diodes for the nets that an ECO lengthens, since a metal-only
# ECO can place none. Their inputs sit on tie-low cells of at most eight loads. Cells and tie
# nets are named spare_<cluster>_*, fixed in place and dont_touch, so that a metal-only ECO
# finds them and no repair or placement step moves or removes them.
set spare_kinds {nor2_1 nor2_1 nor2_1 nor3_1 nor3_1 inv_1 inv_1 a21oi_1 nand2_1 buf_2 xnor2_1 nor2b_1 \
  antennanp antennanp}
set tie_loads 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Boxes that no spare may overlap: macros with their halos, blockages and cells already placed.
# The flow sources this file inside a procedure, so the list is global.
set ::spare_obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {int($::env(MACRO_HALO_PIN_EDGE) * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend ::spare_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# The free stretch of a row nearest to (x, y) that takes width, with a site of space each side
proc find_place {x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 150 * $dbu || $dy >= $best_distance} continue
    set x_low [$box xMin]
    set x_high [expr {[$box xMax] - $width}]
    set start [expr {$x_low + (($x - $width / 2 - $x_low) / $site_width) * $site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {$start + $sign * $step * $site_width}]
        if {$candidate < $x_low || $candidate > $x_high} continue
        set distance [expr {abs($candidate + $width / 2 - $x) + $dy}]
        if {$distance >= $best_distance} continue
        set x0 [expr {$candidate - $site_width}]
        set x1 [expr {$candidate + $width + $site_width}]
        if {![overlaps $x0 $row_y $x1 [$box yMax]]} {
          set best [list $candidate $row_y [$row getOrient] [$box yMax]]
          set best_distance $distance
        }
      }
      if {$step * $site_width > $best_distance} break
    }
  }
  return $best
}

set tie_master [$db findMaster sg13g2_tielo]
set cluster_count 0
set cell_count 0
set file [open $::env(SPARE_PLAN)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line cluster x_um y_um
  set prefix spare_$cluster

  # Cells and their ties
  set cells {}
  set inputs {}
  foreach kind $spare_kinds {
    set master [$db findMaster sg13g2_$kind]
    set inst [odb::dbInst_create $block $master ${prefix}_[llength $cells]_$kind]
    lappend cells $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
    set index [expr {$first / $tie_loads}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] { $iterm connect $net }
    lappend cells $tie
  }

  # Placement, in one stretch of a row
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set place [find_place [expr {int($x_um * $dbu)}] [expr {int($y_um * $dbu)}] $width]
  if {$place eq {}} { error "spares: no free row for cluster $cluster near $x_um $y_um" }
  lassign $place spare_x row_y orient row_top
  set start $spare_x
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $spare_x $row_y
    $inst setPlacementStatus FIRM
    incr spare_x [[$inst getMaster] getWidth]
  }
  lappend ::spare_obstacles [list [expr {$start - $site_width}] $row_y [expr {$spare_x + $site_width}] $row_top]
  incr cluster_count
  incr cell_count [llength $cells]
}
close $file

# Supplies first, since global_connect skips cells that are dont_touch
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spares: $cell_count cells in $cluster_count clusters"
