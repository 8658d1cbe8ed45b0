read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Interface of a port, by the prefixes of the design plan
proc interface {name} {
  foreach {pattern group} {
    hit0_* hit0 hit1_* hit1 hit2_* hit2 hit3_* hit3 range_* range pt_in_* pt_in pt_out_* pt_out
    hist_* hist apb_* apb scan_* scan test_mode scan
    clk_* clocks pclk clocks rst_* clocks presetn clocks
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "port $name belongs to no interface"
}

# PINS

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port $name has [llength $bpins] pins, not one pin with one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set side north
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set along $y
  } else {
    error "port $name is not on the die edge"
  }
  set order [lsearch {north east south west} $side]
  lappend rows [list $order $along $side $name [interface $name] [[$box getTechLayer] getName] \
    [format %.3f $x] [format %.3f $y]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# TABLE

set header {side port interface layer "x (um)" "y (um)"}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set index 0
  foreach value [lrange $row 2 end] {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format %-${width}s $value]
  }
  return [string trimright [join $cells "  "]]
}

set out [open $::env(PIN_ORDER_OUT) w]
puts $out ".. Written by scripts/pin_order.tcl from the routed database. make pin-order-check compares it with the database."
puts $out ""
puts $out "pct_evr pin order"
puts $out "================="
puts $out ""
puts $out "The table gives every signal port of pct_evr with the side, layer and centre of"
puts $out "its pin, in um from the lower left corner of the die. Ports run from west to east"
puts $out "on the north and south sides and from south to north on the east and west sides."
puts $out "The supply pins VDD and VSS are the TopMetal1 straps described in \"pct_evr"
puts $out "integration notes\"."
puts $out ""
puts $out $rule
puts $out [line $widths $header]
puts $out $rule
foreach row $rows {
  puts $out [line $widths [lrange $row 2 end]]
}
puts $out $rule
close $out
puts "pin order: [llength $rows] ports"
