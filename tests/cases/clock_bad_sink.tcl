set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The leaf buffer of plane 0's first input register and the tree buffer that drives it
# become delay cells (same pins A and X, so the extracted parasitics still fit), which
# makes their sinks late in HI and LO. A delay cell at the leaf alone moved those sinks
# about 0.45 ns, which left flow-run17's skew in HI under the limit.
set flop ""
foreach inst [$block getInsts] {
  if {[string first {g_plane[0].u_hit_ingest.pin_data[0]$} [string map {\\ {}} [$inst getName]]] == 0} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "plane 0 input register not found"
}

# The cell that drives a pin's net, or nothing
proc pin_driver {pin} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# From release 1.2 that register sits behind a clock-gate clone, so the first register by
# name behind a leaf buffer is taken instead.
proc behind_leaf {inst} {
  set driver [pin_driver [$inst findITerm CLK]]
  return [expr {$driver ne "" && [string match clock_leaf_* [$driver getName]]}]
}
if {![behind_leaf $flop]} {
  set flop ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    if {[behind_leaf $inst]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    error "no register behind a leaf buffer"
  }
}

# SWAP
proc swap_driver {pin role delay_cell} {
  set driver [pin_driver $pin]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "[[$pin getInst] getName] has no $role"
  }
  if {![$driver swapMaster $delay_cell]} {
    error "$role [$driver getName] not swapped"
  }
  return $driver
}
set leaf [swap_driver [$flop findITerm CLK] "leaf buffer" $delay_cell]
swap_driver [$leaf findITerm A] "tree buffer" $delay_cell
