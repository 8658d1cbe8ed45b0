# EARLY CLOCK BRANCHES

# The tree's balance works on the platform's estimate, and on lp-run10 the routed tree
# came out 0.69 ns wide against 0.49 ns estimated: the branches to the control and WEPL
# registers in the north band read 1.83 ns in hi at the slow corner, the FIFO column 2.52
# ns. A first-level driver of CORE's tree whose earliest sink is under `target` ns gets
# buffers of `master` at its input, one at a time and timed again after each, until its
# earliest sink reaches `target`, as long as its latest stays under `limit` (a buffer adds
# about 0.1 ns). The same
# delay then holds in lo and, below the test mux, in shift. Returns the buffers added.
proc pad_early_clocks {target limit master} {
  set block [ord::get_db_block]
  set added 0
  foreach driver [$block getInsts] {
    if {![string match core_tree_1_* [$driver getName]]} continue
    for {set round 0} {$round < 3} {incr round} {
      lassign [sink_window $driver] earliest latest
      if {$earliest >= $target || $latest + 0.15 > $limit} break
      set input [$driver findITerm A]
      set old [$input getNet]
      # A net named like a cell reads as partly unannotated from the extraction (lp-run10d).
      set net [odb::dbNet_create $block "[$driver getName]_pad_net_$round"]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$driver getName]_pad_$round"]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set untouched [$old isDoNotTouch]
      $old setDoNotTouch 0
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $old
      [$buffer findITerm X] connect $net
      $old setDoNotTouch $untouched
      $net setDoNotTouch $untouched
      $buffer setSourceType TIMING
      incr added
      lassign [sink_window $driver] earliest_now latest_now
      puts [format "lp: clock pad on %s, sinks %.3f to %.3f ns, now %.3f to %.3f ns" [$driver getName] $earliest $latest $earliest_now $latest_now]
    }
  }
  return $added
}

# Earliest and latest clock arrival, in ns, at the registers and macros below a tree driver
proc sink_window {driver} {
  set arrivals {}
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_*gcp* $master] || [string match sg13g2_inv* $master]} {
          lappend queue $next
        } else {
          set pin [get_pins [$next getName]/[[$load getMTerm] getName]]
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
