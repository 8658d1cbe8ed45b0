set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Pins on the north and south edges are vertical Metal2, on the east and west edges
# horizontal Metal3, each on every second track of flow/tracks.tcl.
set vertical_pitch 0.96
set horizontal_pitch 0.84

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -dictionary -index 0 $boxes]
}

# Pins of one edge at the given positions along it, each 1 um long and inside the die
proc place_at {names edge positions} {
  set block [ord::get_db_block]
  set die_x1 [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_y1 [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  foreach name $names along $positions {
    switch $edge {
      north { place_pin -pin_name $name -layer Metal2 -location [list $along [expr {$die_y1 - 0.5}]] -pin_size {0.2 1.0} }
      south { place_pin -pin_name $name -layer Metal2 -location [list $along 0.5] -pin_size {0.2 1.0} }
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0.5 $along] -pin_size {1.0 0.2} }
      east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_x1 - 0.5}] $along] -pin_size {1.0 0.2} }
    }
  }
}

# Pins of one edge in a row centred on a point
proc place_row {names edge centre pitch} {
  set track [expr {$edge in {north south} ? 0.48 : 0.42}]
  set start [expr {round(($centre - ([llength $names] - 1) * $pitch / 2.0) / $track) * $track}]
  set positions {}
  foreach name $names {
    lappend positions [format %.3f [expr {$start + [llength $positions] * $pitch}]]
  }
  place_at $names $edge $positions
  return $positions
}

set fifos [macro_boxes RM_IHPSG13_2P_256x32_*]
set banks [macro_boxes RM_IHPSG13_1P_1024x64_*]

# HITS, WEST

# Planes 0 and 1 enter the upper FIFO channel, planes 2 and 3 the lower one.
foreach {upper lower} {0 1 2 3} {
  set channel [expr {([lindex $fifos $upper 2] + [lindex $fifos $lower 4]) / 2.0 / $dbu}]
  place_row [ports hit${upper}_* hit${lower}_*] west $channel $horizontal_pitch
}

# HISTOGRAM, EAST

set bank_channel [expr {([lindex $banks 0 2] + [lindex $banks 2 4]) / 2.0 / $dbu}]
place_row [ports hist_*] east $bank_channel $horizontal_pitch

# PASS-THROUGH, NORTH TO SOUTH

# Centred on the corridor. pt_out bits leave the south edge at the x of their pt_in bits.
set corridor [expr {([lindex $fifos 0 3] + [lindex $banks 0 1]) / 2.0 / $dbu}]
set pass_in [ports pt_in_*]
set pass_out [ports pt_out_*]
set pass_x [place_row [concat $pass_in rst_pt_n clk_pt] north $corridor $vertical_pitch]
place_at $pass_out south [lrange $pass_x 0 [llength $pass_out]-1]

# RANGE WORD, NORTH

# Over the FIFO column, where the range FIFO and the coincidence builder sit.
set column [expr {([lindex $fifos 0 1] + [lindex $fifos 0 3]) / 2.0 / $dbu}]
place_row [ports range_*] north $column $vertical_pitch

# CLOCKS, APB AND SCAN, SOUTH

# The clock pins stand together at the centre of the south edge, the APB to their
# west and the scan ports to their east.
set clock_x [place_row {rst_n clk_sel_lo clk_ts clk_osc scan_clk} south [expr {$die_x1 / 2}] $vertical_pitch]
set gap 10.0

set apb [concat [ports apb_*] pclk presetn]
set apb_centre [expr {[lindex $clock_x 0] - $gap - ([llength $apb] + 1) * $vertical_pitch / 2.0}]
place_row $apb south $apb_centre $vertical_pitch

set scan [ports test_mode scan_en scan_in* scan_out*]
set scan_centre [expr {[lindex $clock_x end] + $gap + ([llength $scan] + 1) * $vertical_pitch / 2.0}]
place_row $scan south $scan_centre $vertical_pitch

# A port that none of the groups above names would be left to the pin placer.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place in the pin plan: $unplaced"
}
