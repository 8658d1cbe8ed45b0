# HOLD MARGIN AT GLOBAL ROUTE

# The tree stage repairs hold with the full margin. Here only real misses are repaired,
# because with the full margin this step took over 40 minutes in flow-run4.
set ::env(HOLD_SLACK_MARGIN) 0.0

# ANTENNAS

# Antennas are repaired after detailed routing only. At global route one round took 38
# minutes on this block (flow-run3: 190 violations, 164 jumpers, 497 diodes).
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

# SIGNALS OVER THE SRAMS

# Over an SRAM, Metal4 carries its supply pins and obstructions with gaps of 3.3 um, and
# Metal5 the macro grid's straps (two of 2 um every 20 um) with their Via4 arrays down to
# those pins. flow-run4 routed nets across two SRAMs on Metal5 with jogs on Metal4, and
# detailed routing stalled there: 950 of its 969 violations after ten passes lay inside
# two SRAMs (runs/routing.rst). Signals cross the SRAMs on TopMetal1 only. On flow-run4's
# tree the global route kept 0 overflow with 3% more wire (run grt-m45).
proc sram_blockages {layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach name $layers {
      odb::dbObstruction_create $block [$tech findLayer $name] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  if {$count != 9 * [llength $layers]} {
    error "sram_blockages: $count blockages, expected [expr {9 * [llength $layers]}]"
  }
  puts "sram_blockages: $count routing blockages on $layers"
}
sram_blockages {Metal4 Metal5}
