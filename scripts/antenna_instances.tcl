# The signed-off database: FINAL_RESULTS from the Makefile, else the lp_eco variant.
set results build/flow/results/ihp-sg13g2/pct_evr/lp_eco
if {[info exists ::env(FINAL_RESULTS)] && $::env(FINAL_RESULTS) ne ""} {
  set results $::env(FINAL_RESULTS)
}
set database $results/6_final.odb
set markers build/antenna/antenna.tsv
if {[info exists ::env(ANTENNA_TSV)] && $::env(ANTENNA_TSV) ne ""} {
  set markers $::env(ANTENNA_TSV)
}
foreach file [list $database $markers] {
  if {![file exists $file]} {
    puts "ERROR $file not found"
    exit 1
  }
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCES BY TILE
# Each instance is listed in every 20 um tile that its box touches, so that a marker is
# matched against a few dozen instances and not the whole block.
set tile [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
    for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
      lappend tiles($x,$y) $inst
    }
  }
}

# MARKERS
set file [open $markers]
gets $file header
set unplaced 0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] kind category ratio xmin ymin xmax ymax
  if {$kind ne "marker"} {
    continue
  }
  set x [expr {round(($xmin + $xmax) / 2.0 * $dbu)}]
  set y [expr {round(($ymin + $ymax) / 2.0 * $dbu)}]
  set key [expr {$x / $tile}],[expr {$y / $tile}]
  if {![info exists tiles($key)]} {
    set tiles($key) {}
  }
  set found 0
  foreach inst $tiles($key) {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    incr found
    set master [$inst getMaster]
    set inputs {}
    if {![$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
          lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
        }
      }
    }
    puts [string trimright [format "%-16s %8s  %9.3f %9.3f  %s (%s) %s" $category $ratio $xmin $ymin \
      [$inst getName] [$master getName] [join $inputs " "]]]
  }
  if {$found == 0} {
    puts [format "%-16s %8s  %9.3f %9.3f  no instance" $category $ratio $xmin $ymin]
    incr unplaced
  }
}
close $file
puts "antenna markers without an instance: $unplaced"
