# Legalization and the nets to route again, after a repair round on a routed database

# Cells that were there before the round, at their size, stay where they are.
proc legalize_new_cells {before} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] 2] ne [[$inst getMaster] getName]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  check_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
}

# Every net on a pin of a new, removed or resized cell, or on a pin whose net changed, loses
# its wires; the names are returned.
proc reroute_changed_nets {before} {
  set block [ord::get_db_block]
  set now [eco_instances]
  set nets [dict create]
  set mark {{nets name} {
    if {$name eq ""} { return $nets }
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets $name $net }
    return $nets
  }}
  dict for {name place} $now {
    lassign $place x y master pins
    if {![dict exists $before $name]} {
      foreach pin $pins { set nets [apply $mark $nets $pin] }
      continue
    }
    lassign [dict get $before $name] x0 y0 master0 pins0
    if {($x != $x0 || $y != $y0) && $master eq $master0} { error "eco: cell $name moved in the repair round" }
    if {$master ne $master0} {
      foreach pin $pins { set nets [apply $mark $nets $pin] }
    }
    foreach pin $pins pin0 $pins0 {
      if {$pin ne $pin0} {
        set nets [apply $mark $nets $pin]
        set nets [apply $mark $nets $pin0]
      }
    }
  }
  dict for {name place} $before {
    if {[dict exists $now $name]} continue
    foreach pin [lindex $place 3] { set nets [apply $mark $nets $pin] }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict keys $nets]
}

# The nets routed again get a tenth of TopMetal1's tracks, not half. On lp-run6b, 58 of the
# ECO route's 63 violations after five iterations lay on TopMetal1 beside the supply straps,
# and each further iteration worked one tile on one thread for a quarter of an hour. (A
# signal range up to Metal5 is no way out: the detailed router then refuses the clock nets'
# guides on TopMetal1, DRT-0155.)
proc limit_top_metal {} {
  set_global_routing_layer_adjustment TopMetal1 0.9
}

# Detailed routing of a round's nets, then up to two rounds of antenna diodes, each routed
# again. The last check writes its report.
proc route_with_antenna_rounds {route_args report} {
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 2} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $report
}
