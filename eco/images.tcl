read_db $::env(FLOW_INPUT)
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]
set die [$block getDieArea]
set strip_top [lindex [lsort -integer [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMin
}]] 0]

# the cells that the start database does not have, fill aside
set names {}
foreach inst [$block getInsts] {
  lappend names [$inst getName]
}
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
set released [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
set marked 0
foreach name $names {
  if {[dict exists $released $name] || [string match FILLER* [[[$block findInst $name] getMaster] getName]]} continue
  gui::highlight_inst $name 0
  incr marked
}
puts "marked $marked cells"

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [expr {$strip_top + 2000}]] {ord::dbu_to_microns $value}] \
  -resolution 0.15 $reports/6_final_eco.png
