read_db $::env(FLOW_INPUT)
set reports $::env(FLOW_BUILD)/reports
set stage [file rootname [file tail $::env(FLOW_INPUT)]]
set block [ord::get_db_block]
set die [$block getDieArea]
set strip_top [lindex [lsort -integer [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMin
}]] 0]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# the whole column, narrow, and the strip with the foot of tile 1
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  -resolution 0.5 $reports/${stage}_die.png
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [expr {$strip_top + 2000}]] {ord::dbu_to_microns $value}] \
  -resolution 0.15 $reports/${stage}_strip.png
