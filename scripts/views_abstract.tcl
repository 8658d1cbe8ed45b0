set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# NETLISTS

# Fill and other cells without a signal pin are left out, as in the flow's own netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
puts "views: netlists without [join $physical {, }]"
write_verilog -remove_cells $physical $views/pct_evr.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/pct_evr_pwr.v

# ABSTRACT

# write_abstract_lef draws the shapes it finds, and on TopMetal1 one rectangle over the
# whole core, which buries the VDD and VSS straps. Its pins and size are kept, and the
# obstructions are written again below: every layer from Metal1 to TopMetal1 is blocked
# over the die except at the pins, which keep one spacing of clearance.
write_abstract_lef $views/pct_evr_stock.lef

# Rectangles of box minus hole, as {x0 y0 x1 y1} in database units
proc subtract {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $hx0)}]
  set right [expr {min($x1, $hx1)}]
  if {$hy0 > $y0} { lappend pieces [list $left $y0 $right $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $left $hy1 $right $y1] }
  return $pieces
}

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer $layers {
  set holes($layer) {}
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        error "pin [$bterm getName] is on $layer"
      }
      set space [[$box getTechLayer] getSpacing]
      lappend holes($layer) [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

set handle [open $views/pct_evr_stock.lef]
set stock [read $handle]
close $handle

# TopMetal2 belongs to the chip grid. The stock abstract draws every layer that carries
# a shape, vias and supply straps included.
if {[string match "*LAYER TopMetal2 *" $stock]} {
  error "the database has shapes on TopMetal2"
}
set start [string first "\n  OBS\n" $stock]
if {$start < 0} {
  error "no OBS section in the abstract that write_abstract_lef wrote"
}

set lef [open $views/pct_evr.lef w]
puts $lef "# Written by scripts/views_abstract.tcl from [file normalize $::env(VIEWS_DB)]"
puts $lef [string range $stock 0 $start]
puts $lef "  OBS"
foreach layer $layers {
  set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach hole $holes($layer) {
    set remaining {}
    foreach piece $pieces {
      lappend remaining {*}[subtract $piece $hole]
    }
    set pieces $remaining
  }
  puts $lef "    LAYER $layer ;"
  foreach piece $pieces {
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $piece {expr {$value / double($dbu)}}]]
  }
  puts "views: $layer [llength $holes($layer)] pin shapes, [llength $pieces] obstruction rectangles"
}
puts $lef "  END"
puts $lef "END pct_evr"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file delete $views/pct_evr_stock.lef
