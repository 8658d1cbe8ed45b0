# HOLD CELLS WITH SLACK TO SPARE

# On lp-run6b's repaired database 282 of the 2,680 hold cells read more than 0.8 ns of hold
# slack in hi at the fast corner. Such a cell is removed when the slack at its output, less
# its own fastest delay, still leaves `margin` in every mode. Only hi is loaded here, so
# each cell's slack in lo and shift comes from flow/lp_hold_slack.tcl as a shortfall
# against hi (up to 0.43 ns in shift on lp-run6b), which a removal does not change: the
# cell lies on the same data paths in every mode. Only a delay cell that is its input
# net's one load is taken, and none that drives a scan pin. Cells go from the largest slack
# down, timed again after each removal, so a chain of them loses only what its paths can
# spare. Returns the number removed.
proc trim_hold_cells {margin files} {
  set shortfall [dict create]
  foreach file $files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign $line name slack
      dict set shortfall $name [list {*}[expr {[dict exists $shortfall $name] ? [dict get $shortfall $name] : {}}] $slack]
    }
    close $channel
  }

  set candidates {}
  foreach inst [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
    set name [get_full_name $inst]
    if {![dict exists $shortfall $name] || [llength [dict get $shortfall $name]] != [llength $files]} continue
    set slack [get_property [get_pins $name/X] slack_min]
    if {$slack eq "INF" || "INF" in [dict get $shortfall $name]} continue
    set worst 0.0
    foreach other [dict get $shortfall $name] { set worst [expr {max($worst, $slack - $other)}] }
    dict set shortfall $name $worst
    if {$slack - $worst < $margin} continue
    if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]]]] != 2} continue
    set scan 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
      if {[get_property $pin lib_pin_name] in {SCD SCE}} { set scan 1 }
    }
    if {!$scan} { lappend candidates [list [expr {$slack - $worst}] $name] }
  }

  set removed 0
  set taken [dict create]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set input [get_pins $name/A]
    set output [get_pins $name/X]
    set slack [expr {[get_property $output slack_min] - [dict get $shortfall $name]}]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    if {[dict exists $taken $name] || $slack - $delay < $margin} continue

    # A removal moves the other modes' slack on every path through the cell, also on paths
    # that hi does not time (the crossings), so no other cell on those paths is taken.
    set inst [[ord::get_db_block] findInst $name]
    foreach cell [concat [logic_cone $inst input] [logic_cone $inst output]] {
      dict set taken $cell 1
    }

    # Both nets lose their wires and are routed again.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    remove_buffers [get_cells $name]
    incr removed
  }
  return $removed
}

# Names of the combinational cells on the paths into (`side` input) or out of (output) a
# cell, up to the registers, latches, clock gates and macros.
proc logic_cone {inst side} {
  set found [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$side eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {$side eq "input" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set next [$other getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [string match {sg13g2_*df*} [$master getName]] || [string match {sg13g2_dl[lh]*} [$master getName]] || [string match {sg13g2_*gcp*} [$master getName]]} continue
        if {[dict exists $found [$next getName]]} continue
        dict set found [$next getName] 1
        lappend queue $next
      }
    }
  }
  return [dict keys $found]
}
