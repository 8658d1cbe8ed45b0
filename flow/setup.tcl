# SCAN FLOPS

# Flops become scan flops before the outline is sized and before the grid exists,
# because scan_replace crashes on a block with a power grid. Chains are stitched later.
scan_replace

# OUTLINE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    # ABC's buffers are removed later in this stage, so they are left out of the count.
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set site_width 0.48
set row_height 3.78

# Placement buffers, the clock tree, gate clones and hold buffers come after synthesis.
set cell_growth $::env(FLOORPLAN_CELL_GROWTH)
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# The core's corner sits on the site and row grid, which the tracks share.
set core_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set core_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Once the outline is frozen, the configuration sets CORE_AREA and DIE_AREA and they stand.
if {![env_var_exists_and_non_empty CORE_AREA]} {
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y \
    [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
}
