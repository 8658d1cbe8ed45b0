set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_cy [expr {($core_y0 + $core_y1) / 2}]

set halo_pin $::env(MACRO_HALO_PIN_EDGE)
set halo_other $::env(MACRO_HALO_OTHER_EDGE)

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Row grid, rounded up or down, so that every channel holds whole rows
proc on_row {y direction} {
  set block [ord::get_db_block]
  set core_y0 [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
  set rows [expr {($y - $core_y0) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$core_y0 + $rows * $row_height}]
}

proc put {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-45s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set fifos [macros_of RM_IHPSG13_2P_256x32_*]
set banks [macros_of RM_IHPSG13_1P_1024x64_*]
set table [macros_of RM_IHPSG13_1P_1024x32_*]
if {[llength $fifos] != 4 || [llength $banks] != 4 || [llength $table] != 1} {
  error "expected four FIFO SRAMs, four banks and one table, found [llength $fifos], [llength $banks], [llength $table]"
}

# BANK FIELD

# Half A (banks 0 and 1) above the channel with its pins down, half B (banks 2 and 3)
# below it with its pins up. Even banks on the west, odd banks flush with the east edge.
lassign [size_of [lindex $banks 0]] bank_width bank_height
set odd_x [expr {$core_x1 - $bank_width}]
set even_x [expr {$odd_x - $::env(BANK_GAP) - $bank_width}]
set half_a_y [on_row [expr {$core_cy + $::env(BANK_CHANNEL) / 2.0}] up]
set half_b_top [on_row [expr {$core_cy - $::env(BANK_CHANNEL) / 2.0}] down]
set half_b_y [expr {$half_b_top - $bank_height}]

put [lindex $banks 0] $even_x $half_a_y R0
put [lindex $banks 1] $odd_x $half_a_y R0
put [lindex $banks 2] $even_x $half_b_y MX
put [lindex $banks 3] $odd_x $half_b_y MX

# FIFO COLUMN

# Planes 0 and 1 face each other across the upper channel, planes 2 and 3 across the
# lower one. The two pairs stand back to back at the core's centre line.
lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
set pair_gap [expr {2 * $halo_other}]

set plane1_y [on_row [expr {$core_cy + $pair_gap / 2.0}] up]
set plane0_y [on_row [expr {$plane1_y + $fifo_height + $::env(FIFO_CHANNEL)}] up]
set plane2_top [on_row [expr {$core_cy - $pair_gap / 2.0}] down]
set plane3_top [on_row [expr {$plane2_top - $fifo_height - $::env(FIFO_CHANNEL)}] down]

put [lindex $fifos 0] $core_x0 $plane0_y R0
put [lindex $fifos 1] $core_x0 $plane1_y MX
put [lindex $fifos 2] $core_x0 [expr {$plane2_top - $fifo_height}] R0
put [lindex $fifos 3] $core_x0 [expr {$plane3_top - $fifo_height}] MX

# CORRIDOR

set corridor [expr {$even_x - $core_x0 - $fifo_width - 2 * $halo_other}]
if {$corridor >= $::env(CORRIDOR)} {
  puts [format "corridor: %.1f um between the FIFO column and the bank field" $corridor]
} else {
  # Fallback of the floorplan: without the corridor the pass-through crosses the bank
  # field on TopMetal1 and Metal5, with both of its stages outside the field.
  puts [format "corridor: %.1f um, under %s um, so the pass-through crosses the bank field" \
    $corridor $::env(CORRIDOR)]
}

# TABLE

# Above the even bank of half A, mirrored so that its pins face north into the scorer band.
lassign [size_of $table] table_width table_height
set table_y [expr {$half_a_y + $bank_height + 2 * $halo_other}]
if {$table_y + $table_height + $halo_pin > $core_y1} {
  error "the table does not fit above half A"
}
put $table $even_x $table_y MX

# KEEP-OUTS

# No rows within the narrow halo, so that no followpin is left in a gap between macros.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other

# Hard halos: 20 um on the pin edge, 10 um on the others, clipped to the core.
foreach inst [concat $fifos $banks $table] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $halo_other}]
  set y0 [expr {[$box yMin] / double($dbu) - $halo_other}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo_other}]
  set y1 [expr {[$box yMax] / double($dbu) + $halo_other}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {$y0 - $halo_pin + $halo_other}]
  } else {
    set y1 [expr {$y1 + $halo_pin - $halo_other}]
  }
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Soft blockages over the channel mouths that open onto the corridor, so that logic from
# the bands does not pack into them and crowd the routes out of the channels.
set mouth 40
set fifo_x1 [expr {$core_x0 + $fifo_width + $halo_other}]
foreach {low high} [list [expr {$plane1_y + $fifo_height}] $plane0_y $plane3_top [expr {$plane2_top - $fifo_height}]] {
  set blockage [odb::dbBlockage_create $block [expr {round(($fifo_x1 - $mouth) * $dbu)}] \
    [expr {round(($low + $halo_pin) * $dbu)}] [expr {round($fifo_x1 * $dbu)}] \
    [expr {round(($high - $halo_pin) * $dbu)}]]
  $blockage setSoft
}
set blockage [odb::dbBlockage_create $block [expr {round(($even_x - $halo_other) * $dbu)}] \
  [expr {round(($half_b_top + $halo_pin) * $dbu)}] [expr {round(($even_x - $halo_other + $mouth) * $dbu)}] \
  [expr {round(($half_a_y - $halo_pin) * $dbu)}]]
$blockage setSoft
