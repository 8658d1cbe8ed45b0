# Port buffers, clock buffer fanout, clock chains and the APB reset delay, shared by the
# placement (flow/pre_resize.tcl), the clock tree (flow/clock_trunk.tcl, flow/cts.tcl,
# flow/scan_clock_pads.tcl) and the ECO (flow/eco.tcl).

# Buffers and the delay cells of hold repair
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# PORT BUFFERS

# Scan stitching connects scan_en, scan_in and the scan outputs after the flow's port
# buffers were placed, and buffer_ports skips test_mode under case analysis, so these
# ports meet scan flops and gates directly (sign-off of flow-run10: 15 ports). Each gets
# a buffer at its pin; for an input the port drives it, for an output it drives the port.
proc buffer_bare_ports {prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} { set logic 1 }
    }
    if {!$logic} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [box_centre [$bterm getBBox]] -buffer_name ${prefix}_port_$count
    puts "port buffer on [$bterm getName]"
    incr count
  }
  return $count
}

# CLOCK PORT BUFFERS

# The clock mux's gating cells take clk_ts and clk_osc straight from their pins, and
# sign-off wants a buffer at every port that switches (flow-run12). One strong buffer
# at each pin serves both the gate and the mux's own flops; it adds the same delay to HI
# and LO.
proc buffer_clock_ports {prefix ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$bterm getNet] getName]] \
      -location [box_centre [$bterm getBBox]] -buffer_name ${prefix}_$port
  }
  return [llength $ports]
}

# CLOCK BUFFER FANOUT

# The kit's Liberty allows a fanout of 8, and the tree builder leaves the PCLK root with
# 16 (flow-run10). A tree buffer that drives more gets one level of buffers of its own
# cell, each driving at most eight of its sinks, taken in order of x.
proc split_clock_fanout {suffix} {
  set block [ord::get_db_block]
  set splits 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads [list [lindex [$iterm getAvgXY] 1] [$iterm getName]]
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set pins [lmap load [lrange $loads $first [expr {$first + 7}]] {lindex $load 1}]
      insert_buffer -buffer_cell [[$inst getMaster] getName] -net [get_nets [$net getName]] \
        -load_pins [get_pins $pins] -buffer_name [$inst getName]_${suffix}_$group \
        -location [box_centre [$inst getBBox]]
      incr group
    }
    puts "[$inst getName] drove [llength $loads] sinks, now $group buffers"
    incr splits
  }
  return $splits
}

# CLOCK CHAINS

# A chain of cells, one for each master, between a net and the given load pins: cell N is
# named prefix_N, stands at the Nth location (database units) and drives the clock net
# prefix_N_net. Returns the net at the chain's end. The CORE trunk and the scan clock pads
# are built with it.
proc clock_chain {net loads masters locations prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach master $masters location $locations {
    incr index
    set cell [odb::dbInst_create $block $master ${prefix}_$index]
    set chained [odb::dbNet_create $block ${prefix}_${index}_net]
    $chained setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $chained
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    set net $chained
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# RESET SYNCHRONIZERS

# In shift the reset pins release the synchronizers' flops too soon after SCAN_CLK
# reaches them (sign-off of flow-run10: removal -0.087 ns on u_apb_reset; of flow-run12:
# -0.205 ns on u_pt_reset and -0.064 ns on u_request_reset), and no mode that the flow
# repairs has a removal check on a reset pin. Each synchronizer that a reset port drives
# gets a delay cell ahead of its two reset pins.
proc delay_reset_synchronizers {suffix} {
  set block [ord::get_db_block]
  set count 0
  foreach sync {u_apb_reset u_pt_reset u_request_reset} {
    set reset_pins {}
    foreach inst [$block getInsts] {
      if {[string match $sync.*_stage* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend reset_pins [$inst getName]/RESET_B
      }
    }
    if {[llength $reset_pins] != 2} {
      error "delay_reset_synchronizers: [llength $reset_pins] reset pins in $sync, expected 2"
    }
    set first [$block findInst [lindex [split [lindex $reset_pins 0] /] 0]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins [lindex $reset_pins 0]]] \
      -load_pins [get_pins $reset_pins] -buffer_name ${sync}_$suffix -location [box_centre [$first getBBox]]
    incr count
  }
  return $count
}
