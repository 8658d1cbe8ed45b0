# RING VIAS IN FRONT OF THE PINS

# The Metal1 rails meet the ring's west and east sides through via stacks up to TopMetal1,
# every 3.78 um, between the side pins and the core. A pin level with a rail has no free
# Metal3 track past the stack, and in flow-run7 detailed routing left 14 such pins shorted
# to VDD after 48 passes (runs/routing.rst). The stacks level with a pin are removed. The
# rail keeps its vias to every TopMetal1 strap inside the core.
proc ring_vias_at_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance [expr {round(1.0 * $dbu)}]
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax]} {
          lappend windows [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < [$core xMin] && [$box xMax] > [$core xMin]} continue
        if {[$box xMin] < [$core xMax] && [$box xMax] > [$core xMax]} continue
        if {[$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]} continue
        if {![$box isVia] && [$box getDY] > 2 * $clearance} continue
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} continue
        foreach window $windows {
          if {[$box yMax] > [lindex $window 0] && [$box yMin] < [lindex $window 1]} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "ring_vias_at_pins: [llength $windows] side pins, $removed ring via and pad shapes removed"
}
ring_vias_at_pins

# CLOCK NET RULES

# The tree builder gives the root net of every clock gate double spacing. In flow-run8 one
# such net next to the pins of two small cells broke that spacing on Metal2 from pass 8 on,
# and every later pass ran on it. The rule is taken off every net.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock net rules: double spacing taken off $ndr_nets nets"
