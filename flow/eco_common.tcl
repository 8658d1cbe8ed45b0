# Shared by the ECO sessions (flow/eco.tcl, flow/eco_route.tcl).

set ::eco_flow [file dirname [file normalize [info script]]]

proc eco_report {stage} {
  set ns {value {format %.3f [expr {$value * 1e9}]}}
  puts "eco $stage: setup [apply $ns [sta::worst_slack_cmd max]] ns,\
 hold [apply $ns [sta::worst_slack_cmd min]] ns,\
 setup tns [apply $ns [sta::total_negative_slack_cmd max]] ns,\
 hold tns [apply $ns [sta::total_negative_slack_cmd min]] ns"
}

# The global router keeps a tenth of Metal5 over the SRAMs and routes the upper clock nets
# on Metal4 to TopMetal1, as in flow/pre_grt.tcl; the Metal4 obstructions are in the
# database already.
proc eco_routing_setup {} {
  source [file join $::eco_flow routing.tcl]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.9
  }
}

# Name, location, cell and the net on each pin of every instance, to find later what the
# ECO changed. The nets count as well, since a repair reconnects cells in place (eco-run4
# left a net's old wire on a pin it had lost to a pin swap, DRT-0206).
proc eco_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set found [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  return $found
}
