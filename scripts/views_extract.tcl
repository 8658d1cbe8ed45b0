# Extracted as sign-off extracts: the kit's rules, the via resistances of the technology
# LEF's cut layers, and wire capacitance scaled for the corner (1.12 slow, 0.88 fast, as
# the C_UNIT of sign-off's own SPEF files of flow-run10 shows). Resistance is not scaled.
# extract_parasitics leaves wires in the database that the router rejects, so this
# session writes no database.
set corner $::env(VIEWS_CORNER)
set scale [dict get {slow 1.12 fast 0.88} $corner]

read_db $::env(VIEWS_DB)

set tech [ord::get_db_tech]
set layer ""
set cut 0
set count 0
set handle [open $::env(TECH_LEF)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  }
  if {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  }
  if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    incr count
  }
}
close $handle
if {$count < 7} {
  error "only $count cut layers with a resistance in $::env(TECH_LEF)"
}
puts "views: $count cut layers take the LEF's via resistance"

extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEWS_DIR)/pct_evr_$corner.spef
