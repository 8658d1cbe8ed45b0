set views $::env(VIEWS_DIR)
set failed 0
set checked 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failed
}

proc pass {message} {
  puts "PASS $message"
}

proc contents {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# PORTS OF THE DATABASE

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
puts "views: [llength $ports] signal ports in the database"

# FILES

set modes {hi lo shift}
set corners {slow fast}
set expected {pct_evr.gds pct_evr.lef pct_evr.v pct_evr_pwr.v}
foreach corner $corners {
  lappend expected pct_evr_$corner.spef
  foreach mode $modes {
    lappend expected pct_evr_${mode}_$corner.lib
  }
}
foreach mode $modes {
  lappend expected pct_evr_$mode.sdc
}
foreach name $expected {
  incr checked
  if {![file exists $views/$name]} {
    fail "$name is missing"
  } elseif {[file size $views/$name] == 0} {
    fail "$name is empty"
  }
}

# GDS AND CONSTRAINTS

incr checked
if {[file exists $views/pct_evr.gds] && [file size $views/pct_evr.gds] != [file size $::env(VIEWS_GDS)]} {
  fail "pct_evr.gds is not the size of $::env(VIEWS_GDS)"
}
foreach mode $modes {
  incr checked
  if {[file exists $views/pct_evr_$mode.sdc] && [contents $views/pct_evr_$mode.sdc] ne [contents constraints/pct_evr_$mode.sdc]} {
    fail "pct_evr_$mode.sdc differs from constraints/pct_evr_$mode.sdc"
  }
}

# ABSTRACT

if {[file exists $views/pct_evr.lef]} {
  set lef [contents $views/pct_evr.lef]
  incr checked
  set size [format "SIZE %.2f BY %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  if {![regexp {MACRO pct_evr\n} $lef] || ![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $lef -> width height]
      || [format "SIZE %.2f BY %.2f" $width $height] ne $size} {
    fail "pct_evr.lef has no MACRO pct_evr of $size"
  }
  set pins {}
  set pin ""
  foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      dict set pins $pin ""
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      set pin ""
    } elseif {$pin ne ""} {
      dict append pins $pin "$line\n"
    }
  }
  incr checked
  set missing {}
  foreach port $ports {
    if {![dict exists $pins $port]} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    fail "pct_evr.lef lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  foreach {supply use} {VDD POWER VSS GROUND} {
    incr checked
    if {![dict exists $pins $supply]} {
      fail "pct_evr.lef has no $supply pin"
      continue
    }
    set body [dict get $pins $supply]
    set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
    if {![string match "*USE $use ;*" $body] || $layers ne {{LAYER TopMetal1}}} {
      fail "pct_evr.lef: $supply is not a $use pin on TopMetal1 alone ($layers)"
    }
  }
  incr checked
  if {[string match "*TopMetal2*" $lef]} {
    fail "pct_evr.lef has a shape on TopMetal2"
  }
  incr checked
  set start [string first "\n  OBS\n" $lef]
  if {$start < 0} {
    fail "pct_evr.lef has no OBS section"
  } else {
    set obstructions [string range $lef $start end]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {![string match "*LAYER $layer ;*" $obstructions]} {
        fail "pct_evr.lef has no obstruction on $layer"
      }
    }
  }
}

# TIMING MODELS

# Sum of the first entry of every clock-to-output table, to compare the corners
proc output_delay {text} {
  set total 0.0
  foreach {all value} [regexp -all -inline {cell_rise\(template_\d+\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.]+)} $text] {
    set total [expr {$total + $value}]
  }
  return $total
}

# Ports that carry no arc in a mode: constant under the mode's case analysis, the clocks
# themselves, and the two byte-address bits that are not decoded.
set bare {
  hi {scan_clk scan_en test_mode scan_out* clk_ts clk_osc pclk clk_pt {apb_paddr\[[01]\]}}
  lo {scan_clk scan_en test_mode scan_out* clk_ts clk_osc pclk clk_pt {apb_paddr\[[01]\]}}
  shift {scan_clk scan_en test_mode clk_ts clk_osc pclk clk_pt clk_sel_lo {apb_paddr\[[01]\]}}
}
# The models of one cell are read side by side only for their names and ports, so the
# comparison of their arcs across libraries is not wanted.
suppress_message STA 1111
set voltages {slow 1.08 fast 1.32}
foreach mode $modes {
  set delays {}
  foreach corner $corners {
    set library pct_evr_${mode}_$corner
    set file $views/$library.lib
    if {![file exists $file]} continue
    set text [contents $file]

    incr checked
    if {[catch {read_liberty $file} message]} {
      fail "$library.lib does not read: $message"
      continue
    }
    set cell [get_lib_cells -quiet $library/pct_evr]
    if {![llength $cell]} {
      fail "$library.lib has no cell pct_evr"
      continue
    }

    incr checked
    set missing {}
    foreach port $ports {
      if {![llength [get_lib_pins -quiet $library/pct_evr/$port]]} {
        lappend missing $port
      }
    }
    if {[llength $missing]} {
      fail "$library.lib lacks [llength $missing] ports: [lrange $missing 0 9]"
    }

    incr checked
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || $voltage != [dict get $voltages $corner]} {
      fail "$library.lib is not at the $corner corner's [dict get $voltages $corner] V"
    }

    # Ports with a timing group
    incr checked
    set timed {}
    foreach {all name body} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : \w+;\s*(?:clock : true;\s*)?capacitance : [0-9.]+;\s*(timing\(\))?} $text] {
      if {$body ne ""} {
        lappend timed $name
      }
    }
    set untimed {}
    foreach port $ports {
      if {$port in $timed} continue
      set expected_bare 0
      foreach pattern [dict get $bare $mode] {
        if {[string match $pattern $port]} {
          set expected_bare 1
        }
      }
      if {!$expected_bare} {
        lappend untimed $port
      }
    }
    if {[llength $untimed]} {
      fail "$library.lib has no arc on [llength $untimed] ports: [lrange $untimed 0 9]"
    }
    dict set delays $corner [output_delay $text]
    puts "views: $library.lib [llength $timed] ports with arcs, output delays [format %.3f [dict get $delays $corner]] ns in all"
  }

  # A fast model written with the slow corner loaded would carry the slow delays.
  incr checked
  if {[dict size $delays] == 2 && [dict get $delays fast] >= 0.9 * [dict get $delays slow]} {
    fail "pct_evr_${mode}_fast.lib is not faster than pct_evr_${mode}_slow.lib"
  }
}

# NETLISTS AND PARASITICS

foreach {name supplies} {pct_evr.v 0 pct_evr_pwr.v 1} {
  if {![file exists $views/$name]} continue
  incr checked
  set text [contents $views/$name]
  if {![regexp {(^|\n)module pct_evr \(} $text] || [string match "*.VDD(VDD)*" $text] != $supplies} {
    fail "$name has no module pct_evr, or [expr {$supplies ? "lacks" : "has"}] supply connections"
  }
}
foreach corner $corners {
  set file $views/pct_evr_$corner.spef
  if {![file exists $file]} continue
  incr checked
  set handle [open $file]
  set head [read $handle 2000]
  close $handle
  if {![string match {*DESIGN "pct_evr"*} $head]} {
    fail "pct_evr_$corner.spef is not the SPEF of pct_evr"
  }
}

puts "views: $checked checks, $failed failed"
if {$failed} {
  exit 1
}
