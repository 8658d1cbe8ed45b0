# SCAN CLOCK PADDING

# In shift, SCAN_CLK reaches every flop through the test mux of its root. The CORE tree is
# by far the deepest, so the scan inputs of the other test muxes are delayed by a chain of
# delay cells each, sized so that their sinks arrive with the CORE sinks. The functional
# inputs of those muxes are left alone. A tap on the CORE tree would not serve the clock
# mux's own flops: CORE comes out of their enables, and the timer cuts that loop at the
# CORE test mux.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

foreach {root pad_cells} $::env(SCAN_CLOCK_PADS) {
  set mux [$block findInst $root.u_cell]
  lassign [$mux getLocation] mux_x mux_y
  set scan_input [$mux findITerm A1]
  set net [$scan_input getNet]
  for {set index 1} {$index <= $pad_cells} {incr index} {
    set cell [odb::dbInst_create $block $delay_master ${root}_scan_pad_$index]
    set padded [odb::dbNet_create $block ${root}_scan_pad_${index}_net]
    $padded setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $padded
    $cell setLocation $mux_x $mux_y
    $cell setPlacementStatus PLACED
    set net $padded
  }
  $scan_input disconnect
  $scan_input connect $net
  puts "scan clock of $root through $pad_cells delay cells"
}
global_connect
