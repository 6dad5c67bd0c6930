# the tile's cells come in three flavors
set flavors {L R SL}
source flow/common/platform.tcl

set top mrs_tile
set corner $::env(FLOW_CORNERS)
set views $::env(FLOW_VIEWS)
set stage $::env(FLOW_VIEW_STAGE)
load_design $::env(FLOW_INPUT) $top
puts "timing view of $top at the $corner corner, from stage $stage ($::env(FLOW_INPUT))"

# extracted parasitics once the tile is routed, else the placement estimate with the tree's M5 wires
set block [ord::get_db_block]
if {[[$block findNet clk_core] getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {[info exists ::env(FLOW_SPEF)]} {
    write_spef $::env(FLOW_SPEF)
    puts "wrote $::env(FLOW_SPEF)"
  }
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics $parasitics"

# The view is taken with scan_en free, so that it keeps the shift arcs and the scan_en feed-through.
set ::mrs_scan_en_free 1
set ::mrs_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/mrs_tile_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "wrote $views/${top}_$corner.lib"
