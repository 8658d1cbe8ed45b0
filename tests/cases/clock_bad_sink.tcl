set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Plane 0's first input register moved off its leaf onto three delay cells, more than
# 1 ns later than its neighbours in HI and in LO.
set flop ""
foreach inst [$block getInsts] {
  if {[string first {g_plane[0].u_hit_ingest.pin_data[0]$} [string map {\\ {}} [$inst getName]]] == 0} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "plane 0 input register not found"
}
set load [$flop findITerm CLK]
set net [$load getNet]
lassign [$flop getLocation] x y
$load disconnect
foreach index {0 1 2} {
  set cell [odb::dbInst_create $block $delay_cell clock_bad_sink_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_bad_sink_net_$index]
  [$cell findITerm X] connect $net
}
$load connect $net
