proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The signed-off database: FINAL_RESULTS from the Makefile, else the lp_eco variant.
set results [setting FINAL_RESULTS build/flow/results/ihp-sg13g2/pct_evr/lp_eco]
set database [setting CLOCK_DB $results/6_final.odb]
set parasitics [setting CLOCK_SPEF $results/6_final.spef]
set threads [setting CLOCK_THREADS 4]

if {[info exists ::env(CLOCK_MODE)]} {

  # ONE MODE

  # Each mode runs in a session of its own, so that nothing of one mode's constraints
  # stays behind in the next. The session that started this one reads the lines back.
  proc fail {message} {
    puts "ERROR $message"
    exit 1
  }

  set mode $::env(CLOCK_MODE)
  set sdc constraints/pct_evr_$mode.sdc
  set clock_name [dict get {hi CORE lo CORE shift SCAN_CLK} $mode]
  foreach file [list $database $sdc] {
    if {![file exists $file]} {
      fail "$file not found"
    }
  }

  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_db $database
  set sram_libs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_libs} {
      set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
      if {![file exists $lib]} {
        fail "no slow Liberty for $master"
      }
      read_liberty $lib
      lappend sram_libs $master
    }
  }

  if {[info exists ::env(CLOCK_EDIT)]} {
    source $::env(CLOCK_EDIT)
  }

  # The estimate comes ahead of the constraints, because estimate_parasitics leaves
  # out the nets of a clock that it knows. Clock nets then get the signal wire RC.
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {$parasitics eq "estimate"} {
    puts "NOTE $mode parasitics estimated from placement"
    estimate_parasitics -placement
    read_sdc $sdc
  } elseif {[file exists $parasitics]} {
    read_sdc $sdc
    read_spef $parasitics
  } else {
    fail "$parasitics not found"
  }
  # A driver without parasitics counts only where its net has a load: the tree's dummy
  # loads, the FIFO SRAMs' unread A_DOUT pins and the two undecoded address bits drive
  # nothing, and the extraction writes no net for them.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
  }
  if {$partial} {
    fail "$partial drivers partly without parasitics"
  }
  set loaded {}
  # The report lists each unannotated driver on a line of its own, indented, after its
  # count line; a second count line for partly annotated drivers follows.
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name not found"
    }
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  puts "NOTE $mode $unannotated drivers without parasitics, [llength $loaded] of them with a load"
  if {[llength $loaded]} {
    fail "drivers with loads and no parasitics: [lrange $loaded 0 9]"
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # SINKS

  # The active edge at a register clock pin, or nothing where the clock passes on
  # (a clock gate)
  proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
      if {[sta::is_clock [$edge to_pin]]} {
        set active ""
        break
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
  }

  # Latest arrival of the clock's own edges at a pin, less the edge time, with the
  # path that gives it. The tag names the clock and the source edge.
  proc late_latency {vertex edge clock_name} {
    set latest ""
    set latest_path ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      if {$clock ne $clock_name} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
        set latest_path $path
      }
    }
    $paths finish
    return [list $latest $latest_path]
  }

  # A generated clock's paths start at its own pin, with the leg from the block pin
  # already in their arrival. That leg is shown once here.
  set sources [lmap pin [get_property [get_clocks $clock_name] sources] {get_full_name $pin}]
  foreach source $sources {
    set pin [get_pins -quiet $source]
    if {$pin eq ""} continue
    lassign [late_latency [lindex [$pin vertices] 0] rise $clock_name] leg
    if {$leg ne ""} {
      puts [format "NOTE %s %s leaves %s %.3f ns after the block pin" $mode $clock_name $source [expr {$leg * 1e9}]]
    }
  }

  set passing 0
  set sinks 0
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
      incr passing
      continue
    }
    lassign [late_latency $vertex $edge $clock_name] latency path
    if {$latency eq ""} {
      if {$mode eq "shift"} {
        puts "UNCLOCKED $mode $name"
      }
      continue
    }
    # The path's pins run from the sink back to the clock source.
    set steps [lmap step [$path pins] {sta::get_full_name $step}]
    set start [lindex $steps end]
    set root none
    foreach step $steps {
      if {[regexp {^(u_\w+_root)\.u_cell/X$} $step -> found]} {
        set root $found
        break
      }
    }
    if {$start ni $sources} {
      puts "OFFSOURCE $mode $name $start"
    }
    puts [format "SINK %s %s %.4f %s" $mode $root [expr {$latency * 1e9}] $name]
    incr sinks
  }
  # Clock gates pass the clock on. The registers and SRAMs behind them are the sinks.
  set gates [llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]]
  puts "NOTE $mode $sinks sinks of $clock_name, [expr {$gates + $passing}] clock gates left out"

  # INTERFACE REGISTERS

  if {$mode ne "shift"} {
    set outputs [get_ports -filter "direction == output" hist_*]
    set inputs [get_ports -filter "direction == input" {hit* range_* hist_*}]
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend registers [$pin instance]
      }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend registers [$pin instance]
      }
    }
    foreach pin [sta::all_registers -clock_pins] {
      if {[$pin instance] in $registers} {
        puts "INTERFACE $mode [sta::get_full_name $pin]"
      }
    }
  }
  exit 0
}

# ALL MODES

proc figure {name value limit} {
  global failures
  set passed [expr {$value <= $limit}]
  set shown [format [expr {[string match *_ns $name] ? "%.3f" : "%d"}] $value]
  puts "FIGURE $name $shown limit $limit [expr {$passed ? "PASS" : "FAIL"}]"
  if {!$passed} {
    incr failures
  }
}

proc missing {message} {
  puts "ERROR $message"
  puts "CLOCKS FAIL"
  exit 1
}

set failures 0
foreach mode {hi lo shift} {
  set ::env(CLOCK_MODE) $mode
  if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1} output]} {
    puts $output
    missing "the $mode session failed"
  }
  set latency($mode) {}
  set root($mode) {}
  set interface($mode) {}
  set unclocked($mode) 0
  set off_source($mode) 0
  foreach line [split $output \n] {
    if {[regexp {^SINK \S+ (\S+) (\S+) (.+)$} $line -> found value pin]} {
      dict set latency($mode) $pin $value
      dict set root($mode) $pin $found
    } elseif {[regexp {^INTERFACE \S+ (.+)$} $line -> pin]} {
      lappend interface($mode) $pin
    } elseif {[string match UNCLOCKED* $line]} {
      incr unclocked($mode)
      puts $line
    } elseif {[string match OFFSOURCE* $line]} {
      incr off_source($mode)
      puts $line
    } elseif {[string match NOTE* $line]} {
      puts $line
    }
  }
  if {![dict size $latency($mode)]} {
    missing "no sinks found in $mode"
  }
}
unset ::env(CLOCK_MODE)

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# INSERTION DELAY

foreach mode {hi lo} {
  set values [dict values $latency($mode)]
  puts [format "INFO %s CORE sinks %d, late latency %.3f to %.3f ns" $mode [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  figure insertion_${mode}_ns [tcl::mathfunc::max {*}$values] 2.7
}

# Every CORE sink must hang below the test clock mux in both modes and start at the block pin.
set off_root 0
foreach mode {hi lo} {
  dict for {pin found} $root($mode) {
    if {$found ne "u_core_root"} {
      incr off_root
      puts "OFFROOT $mode $pin $found"
    }
  }
}
set unmatched 0
foreach {one other} {hi lo lo hi} {
  foreach pin [dict keys $latency($one)] {
    if {![dict exists $latency($other) $pin]} {
      incr unmatched
      puts "UNMATCHED $one $pin"
    }
  }
}
figure core_sinks_outside_tree [expr {$off_root + $off_source(hi) + $off_source(lo) + $unmatched}] 0

# HI AND LO AT THE INTERFACE

# Port registers that are not CORE sinks in both modes are counted apart and left out.
set registers {}
set other_clock 0
foreach pin [lsort -unique [concat $interface(hi) $interface(lo)]] {
  if {[dict exists $latency(hi) $pin] && [dict exists $latency(lo) $pin]} {
    lappend registers $pin
  } else {
    incr other_clock
  }
}
if {![llength $registers]} {
  missing "no interface registers found"
}
set difference 0.0
set worst ""
foreach pin $registers {
  set delta [expr {abs([dict get $latency(hi) $pin] - [dict get $latency(lo) $pin])}]
  if {$delta > $difference} {
    set difference $delta
    set worst $pin
  }
}
puts [format "INFO %d interface registers, %d on other clocks, largest difference at %s" \
  [llength $registers] $other_clock $worst]
figure interface_difference_ns $difference 0.3

# SKEW

# In shift the spread of each root is shown too, so that a miss points at its branch.
foreach mode {hi lo shift} {
  if {$mode eq "shift"} {
    set by_root {}
    dict for {pin value} $latency(shift) {
      dict lappend by_root [dict get $root(shift) $pin] $value
    }
    dict for {found values} $by_root {
      puts [format "ROOT shift %s sinks %d min %.3f max %.3f spread %.3f" $found [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
    }
  }
  figure skew_${mode}_ns [spread [dict values $latency($mode)]] 0.6
}
figure shift_registers_unclocked $unclocked(shift) 0

puts "CLOCKS [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
