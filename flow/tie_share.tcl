# SRAM TIE CELLS

# The floorplan gives every tied SRAM pin a tie cell of its own: 1,960 of the 2,164 tie
# cells on lp-run6b's routed database, 14,200 um2 or 0.3 points of utilization. Here pins
# of one macro that take the same value share a tie cell, at most `loads` pins (the
# library's fanout limit) within `span` um of the first pin along the edge. The middle
# cell of each group stays, and the others and their nets are removed, so that the
# group's pins are routed again from the kept cell.
proc share_macro_ties {span loads} {
  set block [ord::get_db_block]
  set limit [expr {$span * [$block getDbUnitsPerMicron]}]

  # Ties with one macro pin, by macro and value
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
    set output [tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set pins [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $pins] != 1} continue
    set pin [lindex $pins 0]
    set macro [$pin getInst]
    if {![[$macro getMaster] isBlock]} continue
    set box [$pin getBBox]
    dict lappend groups "[$macro getName] $master" [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst $pin]
  }

  # Runs along the edge
  set removed 0
  dict for {key ties} $groups {
    set run {}
    foreach tie [lsort -integer -index 0 $ties] {
      if {[llength $run] == $loads || ([llength $run] > 0 && [lindex $tie 0] - [lindex $run 0 0] > $limit)} {
        incr removed [merge_ties $run]
        set run {}
      }
      lappend run $tie
    }
    incr removed [merge_ties $run]
  }
  return $removed
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ties: no output on [$inst getName]"
}

proc merge_ties {run} {
  set kept [lindex $run [expr {[llength $run] / 2}] 1]
  set net [[tie_output $kept] getNet]
  foreach tie $run {
    lassign $tie x inst pin
    if {$inst eq $kept} continue
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
  }
  return [expr {[llength $run] - 1}]
}
