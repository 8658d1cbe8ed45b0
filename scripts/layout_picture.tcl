# The signed-off database: FINAL_RESULTS from the Makefile, else the lp_eco variant.
set results build/flow/results/ihp-sg13g2/pct_evr/lp_eco
if {[info exists ::env(FINAL_RESULTS)] && $::env(FINAL_RESULTS) ne ""} {
  set results $::env(FINAL_RESULTS)
}
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$results/6_final.odb"}]
set picture [expr {[info exists ::env(LAYOUT_PICTURE)] ? $::env(LAYOUT_PICTURE) : "build/pct_evr_route.png"}]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# save_image needs the area spelled out when it runs without a window.
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1600 $picture
puts "picture $picture"
