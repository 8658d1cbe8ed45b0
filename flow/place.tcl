# PASS-THROUGH STAGES

# The first stage is the flops that pt_in_* feed directly, the second those that drive
# pt_out_*, each in the order of its pins.
proc stage_flops {pattern mterm} {
  set pairs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq $mterm} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pairs [list [$box xMin] [$iterm getInst]]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]
}

# The stages are set down in rows under their pins and held there, because the fence
# regions that would do it make the global placer diverge on this block.
# Rows start 30 um from the edge, which leaves the port buffers room by their pins.
proc place_stage {flops north} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[lindex $flops 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set pins {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        lappend pins [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        break
      }
    }
  }
  set span_low [[lindex $pins 0] xMin]
  set span_high [[lindex $pins end] xMax]
  set per_row [expr {max(1, ($span_high - $span_low) / $width)}]
  set x0 [expr {[$core xMin] + (($span_low - [$core xMin]) / $site) * $site}]

  set rows_from_edge [expr {int(ceil(30.0 * $dbu / $height))}]
  set index 0
  foreach flop $flops {
    set row [expr {$rows_from_edge + $index / $per_row}]
    set x [expr {$x0 + ($index % $per_row) * $width}]
    set y [expr {$north ? [$core yMax] - ($row + 1) * $height : [$core yMin] + $row * $height}]
    set orient R0
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == $y} {
        set orient [$candidate getOrient]
        break
      }
    }
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr index
  }
  puts "pass-through stage: [llength $flops] flops in [expr {($index + $per_row - 1) / $per_row}] rows"
}

place_stage [stage_flops pt_in_* D] 1
place_stage [stage_flops pt_out_* Q] 0

# CLOCK ROOTS

# The test clock muxes and the glitch-free mux's output gates sit in the rows next to
# the pin of the clock they pass, so that each tree starts at the block edge.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [pin_centre [$block findBTerm clk_ts]] ts_x
lassign [pin_centre [$block findBTerm clk_osc]] osc_x
set mux_x [expr {($ts_x + $osc_x) / 2}]

set dbu [$block getDbUnitsPerMicron]

# Each root with the x of its anchor pin and the edge it sits on, placed west to east
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_root.u_cell $name] && ![string match *u_clock_mux.u_core_* $name]} continue
  set anchor [list $mux_x [$core yMin]]
  set input [$inst findITerm A0]
  if {$input ne "NULL" && [llength [[$input getNet] getBTerms]]} {
    set anchor [pin_centre [lindex [[$input getNet] getBTerms] 0]]
  }
  lassign $anchor x y
  lappend roots [list $x [expr {$y > ([$core yMin] + [$core yMax]) / 2}] $inst]
}

set cursor(0) 0
set cursor(1) 0
foreach root [lsort -integer -index 0 $roots] {
  lassign $root x north inst
  set row_y [expr {$north ? [$core yMax] - $height : [$core yMin]}]
  set x [expr {max($cursor($north), [$core xMin] + (($x - [$core xMin]) / $site) * $site)}]
  set cursor($north) [expr {$x + [[$inst getMaster] getWidth]}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts [format "clock root %s at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
