# Cells that an ECO added, highlighted over the placed database; the released cells stay grey.
read_db $::env(ECO_PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ECO_PICTURE_BEFORE)]
set before [read $file]
close $file

# NEW CELLS
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[string match FILLER* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] 0
  incr added
}
if {!$added} { error "eco_picture: no cell was added" }
puts "eco_picture: $added cells added"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# save_image needs the area spelled out when it runs without a window.
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1400 $::env(ECO_PICTURE)
puts "picture $::env(ECO_PICTURE)"
