# The spare cells, highlighted over the placed database
read_db $::env(SPARE_PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] 0
  incr spares
}
if {!$spares} { error "spare_picture: no spare cell in $::env(SPARE_PICTURE_DB)" }
puts "spare_picture: $spares spare cells"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# save_image needs the area spelled out when it runs without a window.
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1400 $::env(SPARE_PICTURE)
puts "picture $::env(SPARE_PICTURE)"
