# Cells that an ECO added (ECO_PICTURE_BEFORE, the cells before it), or the cells whose names
# match ECO_PICTURE_PATTERN, highlighted over the placed database; the others stay grey.
read_db $::env(ECO_PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(ECO_PICTURE_PATTERN)]} {
  set pattern $::env(ECO_PICTURE_PATTERN)
} else {
  set file [open $::env(ECO_PICTURE_BEFORE)]
  set before [read $file]
  close $file
}

# CELLS
set shown 0
foreach inst [$block getInsts] {
  if {[info exists pattern]} {
    if {![string match $pattern [$inst getName]]} continue
  } elseif {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  } elseif {[string match FILLER* [$inst getName]]} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  incr shown
}
if {!$shown} { error "eco_picture: no cell to show" }
puts "eco_picture: $shown cells shown"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# save_image needs the area spelled out when it runs without a window.
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1400 $::env(ECO_PICTURE)
puts "picture $::env(ECO_PICTURE)"
