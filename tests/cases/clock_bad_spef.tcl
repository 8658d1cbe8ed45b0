set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

# A buffer that the extraction never saw, on the data input of plane 0's first input
# register, so that a driver with a load has no parasitics.
set flop ""
foreach inst [$block getInsts] {
  if {[string first {g_plane[0].u_hit_ingest.pin_data[0]$} [string map {\\ {}} [$inst getName]]] == 0} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "plane 0 input register not found"
}
set load [$flop findITerm D]
set net [$load getNet]
set cell [odb::dbInst_create $block $buffer_master clock_bad_spef]
set added [odb::dbNet_create $block clock_bad_spef_net]
[$cell findITerm A] connect $net
[$cell findITerm X] connect $added
$load disconnect
$load connect $added
$cell setLocation {*}[$flop getLocation]
$cell setPlacementStatus PLACED
