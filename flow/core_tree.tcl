# CORE TREE

# The tree builder grows a binary tree with a buffer every 200 um on the lower metals, and
# on the release run a CORE register sat 17 buffer stages below the test mux, 8 of them
# single-load repeaters, for an insertion delay of 3.27 ns against 2.7 (runs/clock-tree.rst).
# CORE is built here instead, as a tree of fanout eight: the leaves (clock gate clones and
# leaf buffers) are split into groups of nearly equal size by halving across the longer
# side, level by level, and every group gets one driver at the centre of its loads. With
# 2,785 leaves that is three levels below the trunk, six stages in all below the test mux.
# The drivers of the upper levels route on Metal4 to TopMetal1 (flow/pre_grt.tcl), where a
# millimetre of wire costs about a third of the resistance of Metal2 or Metal3.
set block [ord::get_db_block]
set ::tree_fanout 8
set ::upper_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::lower_master [[ord::get_db] findMaster sg13g2_buf_8]

# SRAM boxes with a margin of 5 um, which a driver may not stand in
set ::tree_margin [expr {5 * [$block getDbUnitsPerMicron]}]
set ::tree_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::tree_keepouts [list [expr {[$box xMin] - $::tree_margin}] [expr {[$box yMin] - $::tree_margin}] \
    [expr {[$box xMax] + $::tree_margin}] [expr {[$box yMax] + $::tree_margin}]]
}

# The nearest point to x y that lies in no SRAM box
proc tree_free_point {x y} {
  foreach pass {1 2 3 4} {
    set moved 0
    foreach box $::tree_keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set steps [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
        [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
      set best ""
      foreach {distance point} $steps {
        if {$best eq "" || $distance < $best} {
          set best $distance
          lassign $point x y
        }
      }
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# Items are {x y iterm}: the load pin of a leaf, or the input of a driver one level down.
# Parts groups of nearly equal size, by halving across the longer side of their box.
proc tree_split {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $items] * double($first) / $parts))}]
  return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [tree_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# A driver item carries its reach: the longest Manhattan path from its input down to a
# leaf. A leaf's reach is zero.
proc tree_reach {x y items} {
  set reach 0
  foreach item $items {
    lassign $item item_x item_y iterm item_reach
    if {$item_reach eq ""} {
      set item_reach 0
    }
    set reach [expr {max($reach, abs($x - $item_x) + abs($y - $item_y) + $item_reach)}]
  }
  return $reach
}

# The point that makes the longest path down to a leaf shortest (CORE_TREE_CENTRE=reach, lp). Groups of equal size
# are sparse east of the bank channel, and a driver at the mean of its loads stands where
# most of them are, so it reached the sparse side last. Rotated by 45 degrees, Manhattan
# distance splits into two axes, and on each the best point is the middle of the loads'
# range widened by their reach.
proc tree_centre {items} {
  set lows {}
  set highs {}
  foreach item $items {
    lassign $item x y iterm reach
    if {$reach eq ""} {
      set reach 0
    }
    lappend lows [list [expr {$x + $y - $reach}] [expr {$x - $y - $reach}]]
    lappend highs [list [expr {$x + $y + $reach}] [expr {$x - $y + $reach}]]
  }
  foreach axis {0 1} {
    set low [tcl::mathfunc::min {*}[lmap point $lows {lindex $point $axis}]]
    set high [tcl::mathfunc::max {*}[lmap point $highs {lindex $point $axis}]]
    lappend middle [expr {($low + $high) / 2}]
  }
  lassign $middle sum difference
  return [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
}

# One driver at the centre of its loads (the mean, or with CORE_TREE_CENTRE=reach the point
# of the shortest longest path); returns it as an item of the level above, with its reach.
set ::tree_reach_centre [expr {[info exists ::env(CORE_TREE_CENTRE)] && $::env(CORE_TREE_CENTRE) eq "reach"}]
set ::tree_drivers 0
proc tree_driver {level items} {
  set block [ord::get_db_block]
  set master [expr {$level == 1 ? $::lower_master : $::upper_master}]
  set name core_tree_${level}_$::tree_drivers
  incr ::tree_drivers
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item x y iterm
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $items]
  if {$::tree_reach_centre} {
    lassign [tree_free_point {*}[tree_centre $items]] x y
  } else {
    lassign [tree_free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A] [tree_reach $x $y $items]]
}

# A subtree of the given number of levels over the items
proc tree_build {items levels} {
  if {$levels == 1} {
    return [tree_driver 1 $items]
  }
  set parts [expr {int(ceil([llength $items] / pow($::tree_fanout, $levels - 1)))}]
  set children [lmap part [tree_split $items $parts] {tree_build $part [expr {$levels - 1}]}]
  return [tree_driver $levels $children]
}

# ROOT

# The last trunk buffer drives the top level and moves to the centre of its loads.
set trunk [lsort -dictionary [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] core_trunk_*]]
if {$trunk eq ""} {
  error "core tree: no trunk buffer"
}
set tree_root [$block findInst [lindex $trunk end]]
set tree_root_net [[$tree_root findITerm X] getNet]
set tree_leaves {}
foreach iterm [$tree_root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend tree_leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set tree_levels 1
while {[llength $tree_leaves] > pow($::tree_fanout, $tree_levels + 1)} {
  incr tree_levels
}
set parts [expr {int(ceil([llength $tree_leaves] / pow($::tree_fanout, $tree_levels)))}]
set sum_x 0
set sum_y 0
set tree_tops {}
foreach part [tree_split $tree_leaves $parts] {
  set top [tree_build $part $tree_levels]
  lassign $top x y input
  $input connect $tree_root_net
  incr sum_x $x
  incr sum_y $y
  lappend tree_tops $top
}
if {$::tree_reach_centre} {
  lassign [tree_free_point {*}[tree_centre $tree_tops]] x y
} else {
  lassign [tree_free_point [expr {$sum_x / $parts}] [expr {$sum_y / $parts}]] x y
}
set tree_root_master [$tree_root getMaster]
$tree_root setLocation [expr {$x - [$tree_root_master getWidth] / 2}] [expr {$y - [$tree_root_master getHeight] / 2}]
global_connect
puts "core tree: [llength $tree_leaves] leaves, $tree_levels levels below [$tree_root getName] ($parts loads), $::tree_drivers drivers, longest path [expr {[tree_reach $x $y $tree_tops] / [$block getDbUnitsPerMicron]}] um"
