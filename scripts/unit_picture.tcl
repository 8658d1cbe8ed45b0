set results build/flow/results/ihp-sg13g2/pct_evr/lp_eco
if {[info exists ::env(FINAL_RESULTS)] && $::env(FINAL_RESULTS) ne ""} {
  set results $::env(FINAL_RESULTS)
}
set database [expr {[info exists ::env(UNITS_DB)] ? $::env(UNITS_DB) : "$results/6_final.odb"}]
set picture [expr {[info exists ::env(UNITS_PICTURE)] ? $::env(UNITS_PICTURE) : "build/units/pct_evr_units.png"}]
if {![file exists $database]} {
  puts "ERROR $database not found"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS

# Key, label, highlight group and name pattern (backslashes removed). The first match
# wins, so the readout and the pair former come before the units that contain them.
# Highlight group 9 repeats the purple of group 6, and 15 is close to the cyan of 2, so
# neither is used.
set units {
  plane0      "hit ingest, plane 0"        0  {^g_plane\[0\]\.}
  plane1      "hit ingest, plane 1"        1  {^g_plane\[1\]\.}
  plane2      "hit ingest, plane 2"        2  {^g_plane\[2\]\.}
  plane3      "hit ingest, plane 3"        3  {^g_plane\[3\]\.}
  range_fifo  "range FIFO"                 5  {^u_range_fifo\.}
  coincidence "coincidence builder"        4  {^u_coincidence\.}
  pair_former "pair former"                6  {^u_track_scorer\.u_pair_former\.}
  lanes       "score lanes and minimum"    8  {^u_track_scorer\.}
  wepl        "WEPL converter"             10 {^u_wepl_conv\.}
  readout     "readout"                    12 {^u_binner\.u_readout\.}
  binner      "binner and result FIFOs"    7  {^u_binner\.}
  registers   "CSR and APB bridge"         11 {^u_(csr|apb_bridge)\.}
  passthrough "pass-through"               13 {^u_passthrough\.}
  clocking    "clock mux, resets, guard, timer" 14 {^u_(clock_mux|ts_root|osc_root|core_root|pclk_root|clk_pt_root|core_reset|apb_reset|request_reset|pt_reset|switch_guard|age_timer)[._]}
}
set groups {clock_tree "clock tree" physical "fill and diodes" unassigned "unassigned"}
set unit_keys {}
foreach {key label group pattern} $units {
  lappend unit_keys $key
  set unit_label($key) $label
  set unit_group($key) $group
}
foreach {key label} $groups {
  set unit_label($key) $label
}

proc name_unit {name} {
  set name [string map {\\ ""} $name]
  foreach {key label group pattern} $::units {
    if {[regexp $pattern $name]} { return $key }
  }
  return ""
}

# REGIONS

# Boxes between the macros, from the SRAMs found by master name
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc extent {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set fifos [macros_of RM_IHPSG13_2P_256x32_*]
set banks [macros_of RM_IHPSG13_1P_1024x64_*]
set table [macros_of RM_IHPSG13_1P_1024x32_*]
if {[llength $fifos] != 4 || [llength $banks] != 4 || [llength $table] != 1} {
  puts "ERROR expected four FIFO SRAMs, four banks and one table, found [llength $fifos], [llength $banks], [llength $table]"
  exit 1
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

lassign [extent $fifos] fifo_x0 fifo_y0 fifo_x1 fifo_y1
lassign [extent $banks] field_x0 field_y0 field_x1 field_y1
lassign [extent $table] table_x0 table_y0 table_x1 table_y1

# Half A holds the banks in R0, half B those in MX. The even banks are the western ones.
set half_a {}
set half_b {}
foreach bank $banks {
  if {[$bank getOrient] eq "R0"} {
    lappend half_a $bank
  } else {
    lappend half_b $bank
  }
}
set channel_y0 [lindex [extent $half_b] 3]
set channel_y1 [lindex [extent $half_a] 1]
set even_x1 [lindex [lsort -real [lmap bank $banks {expr {[[$bank getBBox] xMax] / double($dbu)}}]] 0]

set regions [list \
  NW       "north-west"   [list $core_x0 $fifo_y1 $fifo_x1 $core_y1] \
  FIFO     "FIFO column"  [list $core_x0 $fifo_y0 $fifo_x1 $fifo_y1] \
  SW       "south-west"   [list $core_x0 $core_y0 $fifo_x1 $fifo_y0] \
  corridor "corridor"     [list $fifo_x1 $core_y0 $field_x0 $core_y1] \
  table    "table strip"  [list $field_x0 $field_y1 $table_x1 $core_y1] \
  NE       "north-east"   [list $table_x1 $field_y1 $core_x1 $core_y1] \
  channel  "bank channel" [list $field_x0 $channel_y0 $core_x1 $channel_y1] \
  S        "south"        [list $field_x0 $core_y0 $even_x1 $field_y0] \
  SE       "south-east"   [list $even_x1 $core_y0 $core_x1 $field_y0]]
set region_keys {}
foreach {key name box} $regions {
  lappend region_keys $key
}
lappend region_keys other

proc region_of {x y} {
  foreach {key name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $key }
  }
  return other
}

# CELLS BY NAME

set cells_of_unit [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set id [$inst getId]
  set object($id) $inst
  if {[$master isBlock]} {
    set unit($id) [name_unit [$inst getName]]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
      || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    set unit($id) physical
  } elseif {[regexp {^(clkbuf|clkload|core_trunk|core_tree|htree|clock_leaf)} [$inst getName]]} {
    set unit($id) clock_tree
  } else {
    set unit($id) [name_unit [$inst getName]]
    if {$unit($id) eq ""} {
      lappend pending $id
    }
  }
  dict lappend cells_of_unit $unit($id) $id
}

# CELLS BY CONNECTIVITY

# A cell without a unit name takes the unit that holds most pins on its signal nets, named
# cells and those of earlier rounds, so logic between two units goes to the nearer one.
proc net_members {net} {
  set key [$net getId]
  if {![info exists ::net_insts($key)]} {
    set ::net_insts($key) [lmap iterm [$net getITerms] {[$iterm getInst] getId}]
  }
  return $::net_insts($key)
}

foreach id $pending {
  set neighbours($id) {}
  foreach iterm [$object($id) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend neighbours($id) {*}[net_members $net]
  }
}

proc vote {id} {
  set tally [dict create]
  foreach other $::neighbours($id) {
    if {$other == $id} continue
    set key $::unit($other)
    if {$key in {"" clock_tree physical unassigned}} continue
    dict incr tally $key
  }
  set best ""
  set best_count 0
  foreach key $::unit_keys {
    if {[dict exists $tally $key] && [dict get $tally $key] > $best_count} {
      set best $key
      set best_count [dict get $tally $key]
    }
  }
  return $best
}

set rounds 0
while {[llength $pending] > 0} {
  set decided {}
  set left {}
  foreach id $pending {
    set key [vote $id]
    if {$key eq ""} {
      lappend left $id
    } else {
      lappend decided $id $key
    }
  }
  if {[llength $decided] == 0} break
  foreach {id key} $decided {
    set unit($id) $key
    dict lappend cells_of_unit $key $id
  }
  set pending $left
  incr rounds
}

# What is left sits between clock-tree buffers (an inverter on a leaf net, a buffer on
# the trunk), so it joins the clock tree when a neighbour belongs to it.
foreach id $pending {
  set unit($id) unassigned
  foreach other $neighbours($id) {
    if {$unit($other) eq "clock_tree"} {
      set unit($id) clock_tree
    }
  }
  dict lappend cells_of_unit $unit($id) $id
}
dict unset cells_of_unit ""

# TABLES

puts [format "database %s" $database]
puts [format "%d rounds of assignment by connectivity, %d cells left unassigned" $rounds \
  [expr {[dict exists $cells_of_unit unassigned] ? [llength [dict get $cells_of_unit unassigned]] : 0}]]
puts ""

# Rows clipped to each region, less the hard halos, against the cells placed there
# (fill left out)
foreach key $region_keys {
  set row_area($key) 0.0
  set used_area($key) 0.0
}
set halos {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend halos [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set row_cy [expr {($row_y0 + $row_y1) / 2}]
  set blocked {}
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {$row_cy > $y0 && $row_cy < $y1} {
      lappend blocked [list $x0 $x1]
    }
  }
  foreach {key name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$row_cy < $y0 || $row_cy >= $y1} continue
    set start [expr {max($x0, $row_x0)}]
    set end [expr {min($x1, $row_x1)}]
    if {$end <= $start} continue
    # Free length: the row's span less the union of the halos across it
    set free 0.0
    set cursor $start
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span bx0 bx1
      if {$bx0 > $cursor} {
        set free [expr {$free + min($bx0, $end) - $cursor}]
      }
      set cursor [expr {max($cursor, min($bx1, $end))}]
      if {$cursor >= $end} break
    }
    if {$cursor < $end} {
      set free [expr {$free + $end - $cursor}]
    }
    set row_area($key) [expr {$row_area($key) + $free * ($row_y1 - $row_y0)}]
  }
}

# Coordinates below which 5% and 95% of the area lie, so that a few buffers on long
# nets do not stand for the whole unit as they do in the bounding box
proc middle {pairs} {
  set total 0.0
  foreach pair $pairs {
    set total [expr {$total + [lindex $pair 1]}]
  }
  set sum 0.0
  set low ""
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair value area
    set sum [expr {$sum + $area}]
    if {$low eq "" && $sum >= 0.05 * $total} {
      set low $value
    }
    if {$sum >= 0.95 * $total} {
      return [list $low $value]
    }
  }
  return [list $low $value]
}

# Per unit: count, area, bounding box, middle 90%, area-weighted centroid and area by region
set stats {}
foreach key [concat $unit_keys clock_tree physical unassigned] {
  if {![dict exists $cells_of_unit $key]} continue
  set count 0
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set xs {}
  set ys {}
  foreach region $region_keys {
    set share($key,$region) 0.0
  }
  foreach id [dict get $cells_of_unit $key] {
    set inst $object($id)
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] / double($dbu)}]
    set by0 [expr {[$box yMin] / double($dbu)}]
    set bx1 [expr {[$box xMax] / double($dbu)}]
    set by1 [expr {[$box yMax] / double($dbu)}]
    set cell_area [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    set cx [expr {($bx0 + $bx1) / 2}]
    set cy [expr {($by0 + $by1) / 2}]
    incr count
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $cell_area * $cx}]
    set sum_y [expr {$sum_y + $cell_area * $cy}]
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
    lappend xs [list $cx $cell_area]
    lappend ys [list $cy $cell_area]
    set region [region_of $cx $cy]
    set share($key,$region) [expr {$share($key,$region) + $cell_area}]
    if {$key ne "physical"} {
      set used_area($region) [expr {$used_area($region) + $cell_area}]
    }
  }
  if {$count == 0} continue
  lassign [middle $xs] mx0 mx1
  lassign [middle $ys] my0 my1
  lappend stats $key [list $count $area $x0 $y0 $x1 $y1 $mx0 $my0 $mx1 $my1 [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

puts [format "%-9s %-13s %-33s %10s %10s %8s" region name "box (um)" "rows um2" "cells um2" density]
foreach {key name box} $regions {
  puts [format "%-9s %-13s %7.1f %7.1f %7.1f %7.1f  %10.0f %10.0f %7.1f%%" $key $name {*}$box \
    $row_area($key) $used_area($key) [expr {$row_area($key) > 0 ? 100 * $used_area($key) / $row_area($key) : 0}]]
}
puts ""

puts [format "%-31s %7s %9s  %-31s  %-31s  %-15s" unit cells "area um2" "bounding box (um)" \
  "middle 90% of area (um)" "centroid (um)"]
set total_cells 0
set total_area 0.0
foreach {key figures} $stats {
  lassign $figures count area x0 y0 x1 y1 mx0 my0 mx1 my1 cx cy
  puts [format "%-31s %7d %9.0f  %7.0f %7.0f %7.0f %7.0f  %7.0f %7.0f %7.0f %7.0f  %7.0f %7.0f" $unit_label($key) \
    $count $area $x0 $y0 $x1 $y1 $mx0 $my0 $mx1 $my1 $cx $cy]
  if {$key ne "physical"} {
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "%-31s %7d %9.0f" "total without fill" $total_cells $total_area]
puts ""

set header [format "%-31s" "unit, % of area in"]
foreach region $region_keys {
  append header [format " %8s" $region]
}
puts $header
foreach {key figures} $stats {
  set area [lindex $figures 1]
  set line [format "%-31s" $unit_label($key)]
  foreach region $region_keys {
    append line [format " %8.1f" [expr {100 * $share($key,$region) / $area}]]
  }
  puts $line
}

# PICTURE

foreach key $unit_keys {
  if {![dict exists $cells_of_unit $key]} continue
  foreach id [dict get $cells_of_unit $key] {
    if {![[$object($id) getMaster] isBlock]} {
      gui::highlight_inst [$object($id) getName] $unit_group($key)
    }
  }
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Macro labels by use, not by instance name
foreach inst [concat $fifos $banks $table] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_plane\[(\d)\]} $name -> plane]} {
    set text "plane $plane FIFO"
  } elseif {[regexp {bank\[(\d)\]} $name -> bank]} {
    set text "bank $bank"
  } else {
    set text "WEPL table"
  }
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $text center white 16
}

# Legend below the die, three columns. The swatch is the highlight colour at full
# strength; the cells show it as outline and a dimmer fill.
set colours {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff
  8 #ffa500 10 #c0ff00 11 #008080 12 #ffc0cb 13 #8b4513 14 #4b0082}
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set entries {}
foreach key $unit_keys {
  lappend entries [dict get $colours $unit_group($key)] $unit_label($key)
}
lappend entries "#a0a0a0" "clock tree, not coloured"
set row_pitch 70.0
set rows_per_column [expr {int(ceil([llength $entries] / 2 / 3.0))}]
set legend_height [expr {$rows_per_column * $row_pitch + 40}]
set index 0
foreach {colour text} $entries {
  set x [expr {30 + ($index / $rows_per_column) * $die_x1 / 3.0}]
  set y [expr {-40 - ($index % $rows_per_column) * $row_pitch}]
  gui::add_label $x $y "\u2588\u2588" "left center" $colour 18
  gui::add_label [expr {$x + 90}] $y $text "left center" white 16
  incr index
}

file mkdir [file dirname $picture]
# save_image needs the area spelled out when it runs without a window.
save_image -area [list 0 [expr {-$legend_height}] $die_x1 $die_y1] -width 1400 $picture
puts ""
puts "picture $picture"
