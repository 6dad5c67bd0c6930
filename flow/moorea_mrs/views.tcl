# Timing view of the whole block at one corner, in a session of its own, from the routed
# database with its extracted parasitics and each tile's view of that corner.
source flow/common/platform.tcl

set top moorea_mrs
set corner $::env(FLOW_CORNERS)
set views $::env(FLOW_VIEWS)
read_lef $::env(FLOW_TILE_LEF)
read_liberty -corner $corner $::env(FLOW_TILE_LIB)
load_design $::env(FLOW_INPUT) $top
read_spef $::env(FLOW_SPEF_INPUT)
puts "timing view of $top at the $corner corner ($::env(FLOW_INPUT), $::env(FLOW_SPEF_INPUT), $::env(FLOW_TILE_LIB))"

# The view is taken with scan_en free, so that it keeps the shift arcs, and without input drivers.
set ::mrs_scan_en_free 1
set ::mrs_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/moorea_mrs_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "wrote $views/${top}_$corner.lib"
