# CORE TRUNK

# The test mux that drives CORE sits at the clock pins on the south edge, while the sinks
# centre on the bank channel. A chain of strong buffers carries CORE from the mux to the
# core's centre, and the tree is built from the last of them, so that no tree level
# drives the whole distance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step [expr {300 * $dbu}]

set root [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_core_root.u_cell] 0]
set root_inst [$block findInst $root]
set root_net [[$root_inst findITerm X] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}

lassign [$root_inst getLocation] start_x start_y
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set span [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {max(1, int(ceil(double($span) / $trunk_step)))}]

set driver_net $root_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master core_trunk_$stage]
  set net [odb::dbNet_create $block core_trunk_${stage}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  set x [expr {$start_x + ($centre_x - $start_x) * $stage / $stages}]
  set y [expr {$start_y + ($centre_y - $start_y) * $stage / $stages}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set driver_net $net
}

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver_net
}
global_connect
puts "core trunk: $stages buffers over [expr {$span / $dbu}] um, [llength $loads] loads moved to [$driver_net getName]"
