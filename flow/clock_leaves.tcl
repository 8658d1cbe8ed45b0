# CLOCK LEAVES

# Every register, latch and SRAM clock pin sits behind exactly one leaf stage: a clock
# gate clone for gated registers (flow/gate_clone.tcl), and a buffer for the others, so
# that the tree builder balances one level of sinks. In flow-run10 the builder instead
# grew a two-level tree of sg13g2_buf_16 below each of 772 gate nets (2,316 buffers,
# 105,000 um2) and left the gated registers later than the rest. sg13g2_buf_4 is the
# ungated leaf because its delay at the slow corner, 0.155 to 0.18 ns into 1 to 20 fF,
# is within 0.05 ns of the gate's (0.15 to 0.24 ns).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_fanout 4
set leaf_span [expr {40 * $dbu}]

# CORE's leaves may take more (CORE_LEAF_FANOUT, CORE_LEAF_SPAN in um)
set core_leaf_fanout [expr {[info exists ::env(CORE_LEAF_FANOUT)] ? $::env(CORE_LEAF_FANOUT) : $leaf_fanout}]
set core_leaf_span [expr {[info exists ::env(CORE_LEAF_SPAN)] ? $::env(CORE_LEAF_SPAN) * $dbu : $leaf_span}]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]

proc clock_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match *CLK $pin]
  }
  return [expr {[regexp {^sg13g2_(sdf|df|dl[lh])} [$master getName]] && $pin in {CLK GATE_N GATE}}]
}

# ROOT NETS

# The nets that the test muxes drive, the CORE one at the end of its trunk
proc root_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match *_root.u_cell [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || ![string match core_trunk_* [[[lindex $loads 0] getInst] getName]]} break
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    lappend nets $net
  }
  return $nets
}

# LEAF BUFFERS

set leaves 0
foreach net [root_nets $block] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![clock_sink $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  # An SRAM's clock pin keeps the short leaves: in lp-run1 a bank's clock read 219 ps of
  # slew at the typical corner on a leaf of eight within 80 um, against 150 allowed.
  if {[string match core_trunk_* [$net getName]] && [info exists ::env(CORE_LEAF_FANOUT)]} {
    set registers {}
    set macros {}
    foreach sink $sinks {
      if {[[[lindex $sink 2] getInst] isBlock]} {
        lappend macros $sink
      } else {
        lappend registers $sink
      }
    }
    set groups [sink_groups $registers $core_leaf_fanout $core_leaf_span]
    if {[llength $macros]} {
      lappend groups {*}[sink_groups $macros $leaf_fanout $leaf_span]
    }
  } else {
    set groups [sink_groups $sinks $leaf_fanout $leaf_span]
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$leaves]
    set leaf_net [odb::dbNet_create $block clock_leaf_${leaves}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lassign [free_place {*}[sink_centre $group]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaves
  }
  puts "clock leaves: [llength $sinks] sinks of [$net getName] behind [llength $groups] buffers"
}
global_connect

source [file join [file dirname [info script]] core_tree.tcl]

# TREE NETS

# The tree builder takes the nets that feed the leaf stage and the clock mux's own nets,
# but no net behind a leaf, since each leaf drives its few sinks unbuffered, and none of
# the CORE tree, which is built already.
set tree_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_leaf_* $name]} {
    set iterm [$inst findITerm A]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set iterm [$inst findITerm CLK]
  } else {
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {![$candidate isOutputSignal] && [clock_sink $candidate]} { set iterm $candidate }
    }
    if {$iterm eq ""} continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver ne "" && ([[$driver getMaster] getName] eq "sg13g2_slgcp_1" || [regexp {^(clock_leaf|core_tree)_} [$driver getName]])} continue
  dict set tree_nets [$net getName] 1
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[dict keys $tree_nets]}"
puts "clock leaves: $leaves buffers, tree on [dict size $tree_nets] nets: [dict keys $tree_nets]"
