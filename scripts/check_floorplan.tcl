source scripts/open_placed.tcl

if {[info exists ::env(FLOORPLAN_EDIT)]} {
  source $::env(FLOORPLAN_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc check {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# TARGETS

set target_utilization 0.52
# At placement the clock tree, gate clones and hold buffers are still to come, about 7 points
# of utilization, so the placed figure may lie that far below the target. The routed
# figure is held to the target by check_outline.
set utilization_below 0.07
set utilization_above 0.02
set target_aspect 1.4
set aspect_tolerance 0.01
set halo_pin 20.0
set halo_other 10.0
set fifo_channel 200.0
set bank_channel 160.0
set bank_gap 10.0
set corridor 80.0
set corridor_cell_area 527000.0  ;# below this the corridor may be dropped
set clock_spread 50.0

# FLOW SETTINGS

foreach {name value} [list FLOORPLAN_UTILIZATION $target_utilization FLOORPLAN_ASPECT $target_aspect \
    MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1 MACRO_HALO_PIN_EDGE [expr {int($halo_pin)}] \
    MACRO_HALO_OTHER_EDGE [expr {int($halo_other)}] FIFO_CHANNEL [expr {int($fifo_channel)}] \
    BANK_CHANNEL [expr {int($bank_channel)}] BANK_GAP [expr {int($bank_gap)}] CORRIDOR [expr {int($corridor)}]] {
  set setting [flow_setting $name]
  set same [expr {[string is double -strict $value] ? $setting == $value : $setting eq $value}]
  check "setting $name" $same "$setting, target $value"
}

# UTILIZATION AND OUTLINE

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {$utilization >= $target_utilization - $utilization_below && \
    $utilization <= $target_utilization + $utilization_above}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% routed, %.0f points under to %.0f over at placement" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target_utilization}] \
    [expr {100 * $utilization_below}] [expr {100 * $utilization_above}]]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "%.3f (core %.2f x %.2f um), target %.1f, long side east-west" $aspect $core_width $core_height $target_aspect]

# MACROS

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set fifos [macros_of RM_IHPSG13_2P_256x32_*]
set banks [macros_of RM_IHPSG13_1P_1024x64_*]
set table [macros_of RM_IHPSG13_1P_1024x32_*]
check "macro count" [expr {[llength $fifos] == 4 && [llength $banks] == 4 && [llength $table] == 1}] \
  "[llength $fifos] FIFO, [llength $banks] bank, [llength $table] table"

lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_cy [expr {($core_y0 + $core_y1) / 2}]
# One side of a macro: 0 west, 1 south, 2 east, 3 north
proc side {inst index} {
  return [lindex [box_um [$inst getBBox]] $index]
}

proc orientations {insts expected} {
  set found [lmap inst $insts {$inst getOrient}]
  check "orientation [lmap inst $insts {$inst getName}]" [expr {$found eq $expected}] "$found, target $expected"
}

# FIFO column: planes 0 to 3 from north to south, flush west, pins facing the two channels
set fifo_flush 1
foreach fifo $fifos {
  set fifo_flush [expr {$fifo_flush && abs([side $fifo 0] - $core_x0) < 0.01}]
}
check "FIFO column flush west" $fifo_flush "x [lmap fifo $fifos {format %.2f [side $fifo 0]}], core edge [format %.2f $core_x0]"
orientations $fifos {R0 MX R0 MX}
foreach {upper lower} {0 1 2 3} {
  set gap [expr {[side [lindex $fifos $upper] 1] - [side [lindex $fifos $lower] 3]}]
  check "FIFO channel planes $upper and $lower" [expr {$gap >= $fifo_channel}] [format "%.1f um, target %.0f" $gap $fifo_channel]
}
set pair_gap [expr {[side [lindex $fifos 1] 1] - [side [lindex $fifos 2] 3]}]
check "FIFO pairs back to back" [expr {$pair_gap >= 2 * $halo_other}] [format "%.1f um" $pair_gap]

# Bank field: half A above in R0, half B below in MX, even banks west, odd flush east
orientations $banks {R0 R0 MX MX}
set channel [expr {[side [lindex $banks 0] 1] - [side [lindex $banks 2] 3]}]
check "bank channel" [expr {$channel >= $bank_channel}] [format "%.1f um, target %.0f" $channel $bank_channel]
check "core centre in the bank channel" \
  [expr {$core_cy > [side [lindex $banks 2] 3] && $core_cy < [side [lindex $banks 0] 1]}] [format "y %.1f" $core_cy]
foreach {even odd} {0 1 2 3} {
  set gap [expr {[side [lindex $banks $odd] 0] - [side [lindex $banks $even] 2]}]
  check "banks $even and $odd side by side" \
    [expr {$gap >= $bank_gap && abs([side [lindex $banks $odd] 1] - [side [lindex $banks $even] 1]) < 0.01}] \
    [format "%.1f um apart, target %.0f" $gap $bank_gap]
  check "bank $odd flush east" [expr {abs([side [lindex $banks $odd] 2] - $core_x1) < 0.01}] \
    [format "x %.2f, core edge %.2f" [side [lindex $banks $odd] 2] $core_x1]
}

# Corridor between the columns, or the fallback that a small cell area allows
set gap [expr {[side [lindex $banks 0] 0] - [side [lindex $fifos 0] 2] - 2 * $halo_other}]
if {$gap >= $corridor} {
  check corridor 1 [format "%.1f um between halos, target %.0f" $gap $corridor]
} else {
  check corridor [expr {$cell_area < $corridor_cell_area}] \
    [format "%.1f um, fallback over the bank field with %.0f um2 of cells (allowed below %.0f)" $gap $cell_area $corridor_cell_area]
}

# Table above the even bank of half A, pins facing north
orientations $table MX
set lift [expr {[side $table 1] - [side [lindex $banks 0] 3]}]
check "table above bank 0" [expr {$lift >= 2 * $halo_other && [side $table 0] >= [side [lindex $banks 0] 0] - 0.01 \
    && [side $table 2] <= [side [lindex $banks 0] 2] + 0.01}] [format "%.1f um above it" $lift]
check "table pin strip" [expr {$core_y1 - [side $table 3] >= $halo_pin}] [format "%.1f um to the north edge" [expr {$core_y1 - [side $table 3]}]]

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [concat $fifos $banks $table] {
  lassign [$inst getLocation] x y
  check "[$inst getName] placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && !($x % $grid) && !($y % $grid)}] \
    "[$inst getPlacementStatus] at [um $x] [um $y]"
}

# KEEP-OUTS

# Each macro has a hard blockage reaching 20 um past its pin edge and 10 um past the others.
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [box_um [$blockage getBBox]]
  }
}
foreach inst [concat $fifos $banks $table] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set want [list [expr {max($x0 - $halo_other, $core_x0)}] \
    [expr {max($y0 - ($pins_down ? $halo_pin : $halo_other), $core_y0)}] \
    [expr {min($x1 + $halo_other, $core_x1)}] \
    [expr {min($y1 + ($pins_down ? $halo_other : $halo_pin), $core_y1)}]]
  set covered 0
  foreach box $hard {
    lassign $box bx0 by0 bx1 by1
    lassign $want wx0 wy0 wx1 wy1
    if {$bx0 <= $wx0 + 0.01 && $by0 <= $wy0 + 0.01 && $bx1 >= $wx1 - 0.01 && $by1 >= $wy1 - 0.01} {
      set covered 1
    }
  }
  set halo([$inst getName]) $want
  check "halo [$inst getName]" $covered [format "%.1f %.1f %.1f %.1f" {*}$want]
}
check "soft blockages in channel mouths" [expr {$soft >= 3}] "$soft"

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach macro [concat $fifos $banks $table] {
    lassign $halo([$macro getName]) x0 y0 x1 y1
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
check "cells clear of macros and halos" [expr {![llength $intruders]}] "[llength $intruders] [lrange $intruders 0 4]"

# PINS

proc pin_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set shape [lindex [$bpin getBoxes] 0]
  return [list [box_um [$bpin getBBox]] [[$shape getTechLayer] getName]]
}

proc edge_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  lassign [box_um $die] dx0 dy0 dx1 dy1
  if {abs($y1 - $dy1) < 0.01} { return north }
  if {abs($y0 - $dy0) < 0.01} { return south }
  if {abs($x0 - $dx0) < 0.01} { return west }
  if {abs($x1 - $dx1) < 0.01} { return east }
  return inside
}

set plan {
  west  Metal3 {hit*}
  north Metal2 {range_* pt_in_* clk_pt rst_pt_n}
  south Metal2 {pt_out_* apb_* pclk presetn clk_ts clk_osc scan_clk rst_n clk_sel_lo test_mode scan_en scan_in* scan_out*}
  east  Metal3 {hist_*}
}
set misplaced {}
set off_track {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {edge layer patterns} $plan {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected [list $edge $layer]
      }
    }
  }
  set pin [pin_of $name]
  incr counted
  if {![llength $pin]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [lindex $pin 0] x0 y0 x1 y1
  set edge [edge_of [lindex $pin 0]]
  if {[list $edge [lindex $pin 1]] ne $expected} {
    lappend misplaced "$name $edge [lindex $pin 1], target $expected"
  }
  # Centred on a track: 0.48 um in x for Metal2, 0.42 um in y for Metal3
  set along [expr {$edge in {north south} ? ($x0 + $x1) / 0.96 : ($y0 + $y1) / 0.84}]
  if {abs($along - round($along)) > 0.01} {
    lappend off_track $name
  }
}
check "pins on tracks" [expr {![llength $off_track]}] "[llength $off_track] off track [lrange $off_track 0 4]"
check "pin sides" [expr {![llength $misplaced]}] "$counted ports, [llength $misplaced] off plan [lrange $misplaced 0 4]"

# The pass-through leaves at the x where it enters.
set offset 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_out_* $name]} continue
  set in [pin_of [string map {pt_out_ pt_in_} $name]]
  set out [pin_of $name]
  if {[llength $in] && [llength $out]} {
    set offset [expr {max($offset, abs([lindex $in 0 0] - [lindex $out 0 0]))}]
  } else {
    set offset inf
  }
}
check "pt_out under pt_in" [expr {$offset < 0.01}] "largest x offset $offset um"

# Hits enter the channel of their FIFO pair, the histogram the bank channel.
foreach {pattern low high} [list \
    {hit[01]_*} [side [lindex $fifos 1] 3] [side [lindex $fifos 0] 1] \
    {hit[23]_*} [side [lindex $fifos 3] 3] [side [lindex $fifos 2] 1] \
    hist_* [side [lindex $banks 2] 3] [side [lindex $banks 0] 1]] {
  set outside 0
  set total 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr total
    set pin [pin_of [$bterm getName]]
    if {![llength $pin] || [lindex $pin 0 1] < $low || [lindex $pin 0 3] > $high} {
      incr outside
    }
  }
  check "$pattern in its channel" [expr {$total && !$outside}] [format "%d of %d outside %.1f to %.1f" $outside $total $low $high]
}

lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set centre [expr {($die_x0 + $die_x1) / 2}]
set spread 0.0
foreach name {clk_ts clk_osc scan_clk rst_n clk_sel_lo} {
  set pin [pin_of $name]
  set spread [expr {[llength $pin] ? max($spread, abs(([lindex $pin 0 0] + [lindex $pin 0 2]) / 2 - $centre)) : inf}]
}
check "clock pins at the south centre" [expr {$spread <= $clock_spread}] [format "within %.1f um of x %.1f" $spread $centre]

# Pass-through stages by their own edges, looking through the port buffers
proc port_flops {pattern mterm} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq $mterm} {
          lappend flops [$iterm getInst]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

foreach {pattern mterm edge} {pt_in_* D north pt_out_* Q south} {
  set far 0.0
  set flops [port_flops $pattern $mterm]
  foreach flop $flops {
    set box [box_um [$flop getBBox]]
    set distance [expr {$edge eq "north" ? $core_y1 - [lindex $box 1] : [lindex $box 3] - $core_y0}]
    set far [expr {max($far, $distance)}]
  }
  check "pass-through stage by the $edge edge" [expr {[llength $flops] == 129 && $far <= 150}] \
    [format "%d flops, farthest %.1f um from the edge" [llength $flops] $far]
}

# LAYERS

# Nothing on TopMetal2: no wire, via, grid shape or pin.
set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? [[$shape getBlockVia] getTopLayer] : [$shape getTechLayer]}]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
check "nothing on TopMetal2" [expr {!$top2}] "$top2 shapes"

foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  check "$net pins on TopMetal1" [expr {[llength $layers] && [lsort -unique $layers] eq "TopMetal1"}] \
    "[llength $layers] shapes on [lsort -unique $layers]"
}

# SCAN CHAINS

# A chain runs from scan_in[i] through SCD and Q of each scan flop, past buffers and
# lockup latches, to scan_out[i].
proc next_stage {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([string match sg13g2_dllrq_* $cell] && $pin eq "D")} {
      return $inst
    }
    if {[string match sg13g2_buf_* $cell]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set stage [next_stage [[$buffer findITerm X] getNet]]
    if {$stage ne ""} {
      return $stage
    }
  }
  return {}
}

set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set length 0
  set stage [next_stage [$bterm getNet]]
  while {$stage ne "" && $length < 100000} {
    if {[string match sg13g2_sdf* [[$stage getMaster] getName]]} {
      incr length
    }
    set output [$stage findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} break
    set stage [next_stage [$output getNet]]
  }
  lappend lengths $length
}
# scan_en reaches the flops through the buffer tree that placement builds: the nets that
# carry it are the port's net and every net behind buffers and inverters from there, each
# with its polarity. An SCE pin must sit on a true copy.
set enable_polarity {}
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port ne "NULL" && [$scan_en_port getNet] ne "NULL"} {
  set frontier [list [list [$scan_en_port getNet] 1]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net polarity
      set name [$net getName]
      if {[dict exists $enable_polarity $name]} continue
      dict set enable_polarity $name $polarity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
          set output [[$iterm getInst] findITerm X]
          set flip 1
        } elseif {[string match sg13g2_inv_* $cell]} {
          set output [[$iterm getInst] findITerm Y]
          set flip -1
        } else {
          continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$polarity * $flip}]]
        }
      }
    }
    set frontier $next
  }
}
set flops 0
set free_enables 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_polarity [$enable getName]] ||
        [dict get $enable_polarity [$enable getName]] != 1} {
      incr free_enables
    }
  }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min 0 {*}$lengths]
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
}
check "scan chains" [expr {[llength $lengths] == 8 && $longest > 0 && $shortest >= 0.9 * $longest}] \
  "lengths $lengths, balanced within 10%"
check "every scan flop in a chain" [expr {$flops > 0 && [tcl::mathop::+ 0 {*}$lengths] == $flops}] \
  "[tcl::mathop::+ 0 {*}$lengths] of $flops flops"
check "scan enable" [expr {!$free_enables}] "$free_enables flops with SCE off scan_en and its buffers"

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
