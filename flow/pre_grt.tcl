# HOLD MARGIN AT GLOBAL ROUTE

# The tree stage repairs hold with 0.1 ns of margin. Here 0.05 ns is kept: with none,
# flow-run12 missed hold at sign-off on seven SRAM data inputs by up to 0.077 ns. (In
# flow-run4 the full margin took this step over 40 minutes, with scan_en unbuffered; in
# flow-run12 the whole stage took three.)
set ::env(HOLD_SLACK_MARGIN) 0.05

# CLOCK LAYERS

# Clock nets that drive no register route on Metal4 to TopMetal1: the CORE trunk and the
# upper levels of the trees (flow/core_tree.tcl) span hundreds of micrometres, and Metal4
# and Metal5 carry a third of the resistance of Metal2 and Metal3 a micrometre. The nets
# into the registers stay on the signal layers. The ECO's global route takes the same
# range (flow/eco_common.tcl).
proc clock_routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
}
clock_routing_layers

# SIGNALS OVER THE SRAMS

# Over an SRAM, Metal4 carries its supply pins and obstructions with gaps of 3.3 um, and
# Metal5 the macro grid's straps (two of 2 um every 20 um) with their Via4 arrays down to
# those pins. flow-run4 routed nets across two SRAMs on Metal5 with jogs on Metal4, and
# detailed routing stalled there: 950 of its 969 violations after ten passes lay inside
# two SRAMs (runs/routing.rst). Metal4 is blocked over every SRAM. A full blockage on
# Metal5 as well left one or two overflows at the SRAMs' edges (flow-run6), so Metal5
# keeps a tenth of its tracks there for the global router.
proc sram_blockages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.9
    incr count
  }
  if {$count != 9} {
    error "sram_blockages: $count SRAMs, expected 9"
  }
}
sram_blockages
