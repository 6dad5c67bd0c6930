set ::clock_tree_built 1
source flow/mrs_tile/setup.tcl
set_wire_rc -clock -layers {M4 M5}

# signals on M2 to M5 with M1 for pin access alone, the tree on M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# The routed estimate reads about 50 ps worse than the placement's, mostly on M2 and M3, so
# slew and setup are repaired again on it, then hold with the same margin as after the tree.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb
report_stage 5_1_grt
report_clock_slew $reports/5_1_grt_clock_slew_slow.rpt clk_core 60
