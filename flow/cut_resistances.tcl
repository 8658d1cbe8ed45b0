# Sign-off extracts with the technology LEF's via resistances, which the database leaves
# out of its cut layers; this sets them from the LEF.
proc cut_resistances {lef} {
  set tech [[ord::get_db] getTech]
  set layer ""
  set count 0
  foreach line [split [read [set handle [open $lef]]] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0 }
    if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut 1 }
    if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    }
  }
  close $handle
  if {$count < 6} { error "cut_resistances: $count cut layers with a resistance in $lef" }
  return $count
}
