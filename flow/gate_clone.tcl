# CLOCK GATE CLONES

# Each enable group has one clock gate, and some groups hold hundreds of flops spread over
# the core. The tree builder would then build a deep tree below each gate, which misses the
# insertion-delay and skew targets. Each gate is split into clones that drive at most
# gate_fanout flops that lie together, so that the gates become the leaves of one tree.
# Four flops within 40 um load a gate with about 20 fF, which keeps its clock slew under
# 0.11 ns at the typical corner with no buffer behind it.
set block [ord::get_db_block]
set gate_fanout 4
set gate_span [expr {40 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

# Recursive halving across the longer side of the bounding box, until a group has at most
# fanout sinks within span, so that every gate drives its flops without a tree of its own
proc sink_groups {sinks fanout span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && $width + $height <= $span)} {
    return [list [lmap sink $sinks {lindex $sink 2}]]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set cut [expr {$count <= $fanout ? $count / 2 : $fanout * max(1, int(round($count / 2.0 / $fanout)))}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [sink_groups [lrange $sorted $cut end] $fanout $span]]
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The tree builder drops one of two sinks that stand on exactly the same spot, which left
# a clone with its clock pin open, so every gate gets a place of its own.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array unset gate_places
proc free_place {x y} {
  upvar gate_places gate_places site_width site_width
  while {[info exists gate_places($x,$y)]} {
    incr x $site_width
  }
  set gate_places($x,$y) 1
  return [list $x $y]
}

set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  set clock_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }

  set inputs {}
  foreach pin {CLK GATE SCE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set index 0
  foreach group [sink_groups $sinks $gate_fanout $gate_span] {
    lassign [free_place {*}[sink_centre $group]] x y
    if {[incr index] == 1} {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      continue
    }
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
    set net [odb::dbNet_create $block "[$clock_net getName]_clone_$index"]
    $net setSigType CLOCK
    foreach {pin input} $inputs {
      [$clone findITerm $pin] connect $input
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
puts "clock gate clones: $clones added"
