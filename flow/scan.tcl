# CLOCK ROOTS

# Walks from a clock pin back to the test clock mux, the mux whose select is test_mode.
# Returns the mux, its output net and 1 when the pin sees the inverted scan clock.
proc scan_clock_root {iterm test_mode_nets} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set select [$inst findITerm S]
    if {$select ne "NULL" && [lsearch -exact $test_mode_nets [$select getNet]] >= 0} {
      return [list $inst $net [expr {$inversions % 2}]]
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      if {[string match *inv* $master]} {
        incr inversions
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "scan: clock of [[$iterm getInst] getName] reaches no test clock mux"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set test_mode [[$block findBTerm test_mode] getNet]
set scan_en [[$block findBTerm scan_en] getNet]

# test_mode and the nets that port buffers drive from it
set test_mode_nets [list $test_mode]
for {set index 0} {$index < [llength $test_mode_nets]} {incr index} {
  foreach iterm [[lindex $test_mode_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend test_mode_nets [[$inst findITerm X] getNet]
    }
  }
}

# Each flop as {inst x y root root_net clock_net falling}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
  if {[[$inst findITerm SCE] getNet] ne "NULL"} {
    error "scan: [$inst getName] is already stitched"
  }
  set clock [$inst findITerm CLK]
  lassign [scan_clock_root $clock $test_mode_nets] root root_net falling
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $root $root_net [$clock getNet] $falling]
}

# REGIONS

# Each cut halves the longer side at the flop count, so the regions hold equal counts.
proc scan_regions {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set low_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $low_count / $count}]
  return [concat [scan_regions [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [scan_regions [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set regions [scan_regions $flops [llength $scan_ins]]

# ORDER

# Greedy nearest neighbour from x y
proc scan_nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop inst x y
  }
  return $order
}

proc scan_distance {flops x y} {
  return [tcl::mathfunc::min {*}[lmap flop $flops {
    expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}
  }]]
}

# A lockup latch goes between two flops where the root changes, or where a falling-edge
# flop follows a rising-edge one.
proc scan_lockup_between {previous flop} {
  return [expr {[lindex $flop 3] ne [lindex $previous 3] || ([lindex $flop 6] && ![lindex $previous 6])}]
}

set chains {}
set index 0
foreach region $regions {
  set pin [[lindex [[$block findBTerm [lindex $scan_ins $index]] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # One group for each root and edge
  array unset groups
  foreach flop $region {
    lappend groups([[lindex $flop 4] getName],[lindex $flop 6]) $flop
  }

  # Every chain starts on the CORE root, because in the functional modes the scan inputs are
  # timed against CORE. The other groups follow, nearest first.
  set keys [array names groups]
  foreach flop $region {
    if {[string match *u_core_root* [[lindex $flop 3] getName]] && ![lindex $flop 6]} {
      set next [[lindex $flop 4] getName],0
      break
    }
  }
  set order {}
  while {[llength $keys]} {
    set order [concat $order [scan_nearest_order $groups($next) $x $y]]
    set keys [lsearch -all -inline -exact -not $keys $next]
    lassign [lindex $order end] inst x y
    if {![llength $keys]} break
    set next [lindex $keys 0]
    foreach key $keys {
      if {[scan_distance $groups($key) $x $y] < [scan_distance $groups($next) $x $y]} {
        set next $key
      }
    }
  }

  # No synchronizer's first stage ends a chain or feeds a lockup latch: its Q must reach one
  # flop of its own clock and nothing else. Such a flop trades places with the nearest flop
  # of its own group (root and edge) before it that is no first stage.
  set position 0
  while {$position < [llength $order]} {
    set flop [lindex $order $position]
    set last [expr {$position == [llength $order] - 1}]
    if {[string match *first_stage* [[lindex $flop 0] getName]] &&
        ($last || [scan_lockup_between $flop [lindex $order [expr {$position + 1}]]])} {
      set moved 0
      for {set earlier [expr {$position - 1}]} {$earlier >= 0} {incr earlier -1} {
        set other [lindex $order $earlier]
        if {[lindex $other 3] ne [lindex $flop 3] || [lindex $other 6] != [lindex $flop 6]} break
        if {![string match *first_stage* [[lindex $other 0] getName]]} {
          set order [linsert [lreplace $order $earlier $earlier] $position $other]
          set moved 1
          break
        }
      }
      if {!$moved} {
        error "scan: chain $index cannot keep [[lindex $flop 0] getName] off its end or a lockup latch"
      }
    }
    incr position
  }

  lappend chains $order
  incr index
}

# STITCHING

proc scan_place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

set report {}
lappend report [format "%-5s %6s %8s  %s" chain flops lockups "roots, head and tail"]
set total_wire 0
set total_lockups 0
set index 0
foreach order $chains {
  set net [[$block findBTerm [lindex $scan_ins $index]] getNet]
  set previous ""
  set lockups 0
  set roots {}
  set wire 0
  foreach flop $order {
    lassign $flop inst x y root root_net clock_net falling

    # Lockup latch beside the last flop of the old root, open while that flop's clock is low.
    # A falling-edge flop changes as its own clock rises, so its latch takes the root's uninverted net.
    # A rising-edge flop ahead of a falling-edge one gets a latch on the same root too, or the
    # falling-edge flop would copy it within the cycle.
    if {$previous ne "" && [scan_lockup_between $previous $flop]} {
      lassign $previous previous_inst previous_x previous_y previous_root previous_root_net previous_clock previous_falling
      if {[string match *first_stage* [$previous_inst getName]]} {
        error "scan: lockup latch after [$previous_inst getName]"
      }
      set gate_net [expr {$previous_falling && !$falling ? $previous_root_net : $previous_clock}]
      set name scan_lockup_${index}_$lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $gate_net
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      scan_place_beside $latch $previous_inst
      scan_place_beside $tie $latch
      incr lockups
    }
    if {$previous eq "" || $root ne [lindex $previous 3]} {
      lappend roots [$root_net getName]
    }
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }

    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $net
    }
    set previous $flop
  }

  # Output gate in place of the tie cell left on scan_out
  set out_net [[$block findBTerm scan_out\[$index\]] getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $net
  [$gate findITerm X] connect $out_net
  scan_place_beside $gate [lindex $order end 0]

  lappend report [format "%-5d %6d %8d  %s" $index [llength $order] $lockups [join $roots " > "]]
  lappend report [format "%23s head %s" "" [[lindex $order 0 0] getName]]
  lappend report [format "%23s tail %s" "" [[lindex $order end 0] getName]]
  set total_wire [expr {$total_wire + $wire}]
  incr total_lockups $lockups
  incr index
}

global_connect

# REPORT

set lengths [lmap order $chains {llength $order}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
lappend report [format "total %d flops in %d chains of %d to %d, %d lockup latches, %.0f um flop to flop" \
  [llength $flops] [llength $chains] $shortest $longest $total_lockups [expr {$total_wire / double($dbu)}]]
puts [join $report \n]
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file [join $report \n]
  close $file
}
if {$longest > 1.1 * $shortest} {
  error "scan: chains of $shortest to $longest flops differ by more than 10%"
}
