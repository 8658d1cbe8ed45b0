set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Three delay cells in the CLK_OSC leg of the glitch-free mux, at the gate that they feed.
# LO comes more than 1 ns later at every CORE register, and HI stays as it was.
set gate [$block findInst u_clock_mux.u_core_gate]
set load [$gate findITerm B1]
set net [$load getNet]
lassign [$gate getLocation] x y
$load disconnect
foreach index {0 1 2} {
  set cell [odb::dbInst_create $block $delay_cell clock_bad_osc_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_bad_osc_net_$index]
  [$cell findITerm X] connect $net
}
$load connect $net
