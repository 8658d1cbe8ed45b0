# ANTENNA DIODES AT THE SRAMS

# The SRAMs' LEF gives each pin's gate area, but the GDS adds the wire and gates inside the
# macro, and check_antennas sees none of it. The kit's rule counts a diode or a driver only
# from the metal that joins it, so every logic-driven SRAM input gets an sg13g2_antennanp
# just outside the pin-edge halo, and every gate that an SRAM output drives gets one beside
# it. Pins tied to a constant keep their own tie cell, placed beside the pin by the floorplan,
# as their diffusion. Called after hold repair at global route (flow/hold_shift.tcl), and again
# on the repaired database (flow/lp_electrical.tcl), since a buffer inserted by the ECO moves a
# pin onto a new net. Each call skips a pin whose net already has a diode within reach.

proc diode_tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc diode_is_diode {iterm} {
  string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

# Input pins of the SRAMs and the gates their outputs drive, each with its reach in um
proc macro_diode_targets {} {
  set halo $::env(MACRO_HALO_PIN_EDGE)
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        if {![diode_tied_net $net]} { lappend targets [list $iterm [expr {$halo + 20}]] }
        continue
      }
      if {![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [diode_is_diode $load]} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        lappend targets [list $load 20]
      }
    }
  }
  return $targets
}

proc diode_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance in um to the nearest diode on the pin's net, or -1
proc diode_distance {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [diode_centre $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    if {![diode_is_diode $other]} continue
    lassign [diode_centre $other] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# A pin on an SRAM edge gets its diode past the halo, straight out from the pin
proc diode_site {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [diode_centre $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return [list $x $y] }
  set box [$inst getBBox]
  set out [expr {round(($::env(MACRO_HALO_PIN_EDGE) + 1) * $dbu)}]
  set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { return [list $x [expr {[$box yMin] - $out - round(3.78 * $dbu)}]] }
    1 { return [list $x [expr {[$box yMax] + $out}]] }
    2 { return [list [expr {[$box xMin] - $out - round(1.44 * $dbu)}] $y] }
    3 { return [list [expr {[$box xMax] + $out}] $y] }
  }
}

# Adds the missing diodes, unplaced legally; the caller legalizes. Returns the count.
proc macro_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  set served 0
  set index 0
  foreach target [macro_diode_targets] {
    lassign $target iterm reach
    set distance [diode_distance $iterm]
    if {$distance >= 0 && $distance <= $reach} {
      incr served
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    $diode setLocation {*}[diode_site $iterm]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  puts "macro_diodes: $added diodes added, $served pins had one within reach"
  return $added
}

# After legalization: each pin's nearest diode, and the pins whose diode is out of reach
proc macro_diode_report {} {
  set worst 0
  set far 0
  set count 0
  foreach target [macro_diode_targets] {
    lassign $target iterm reach
    set distance [diode_distance $iterm]
    incr count
    if {$distance < 0 || $distance > $reach} {
      incr far
      puts "macro_diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] diode at $distance um, reach $reach"
    }
    set worst [expr {max($worst, $distance)}]
  }
  puts "macro_diodes: $count pins, $far without a diode within reach, farthest diode [format %.1f $worst] um"
}
