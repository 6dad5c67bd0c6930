set ::clock_tree_built 1
source flow/mrs_tile/setup.tcl

set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -save_guide_updates -verbose 1 \
  -output_drc $reports/5_2_route_drc.rpt
puts "router violations: [drt::detailed_route_num_drvs]"

# the database and the DEF go out before extraction, which drops the router's patches
write_db $build/5_2_route.odb
write_def $build/5_2_route.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
report_stage 5_2_route
report_clock_slew $reports/5_2_route_clock_slew_slow.rpt clk_core 60
