set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]

# signals up to M7, M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# global route, which must end without overflow
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_grt

# The placement's estimate can miss the routed slew of a long fan-out in the strip: in the make signoff
# run of commit 8b04054 the input queue's read pointer reached 69 multiplexer inputs through one BUFx6f at
# 428 ps at SS, against the cells' 320 ps, after 312 ps on the placement's estimate. Slew and load are
# repaired again on the global-route parasitics, as in the tile. With 10% of margin a fan-out of 76 loads on
# one BUFx6f still read 328 ps once routed, so the margin is 25%.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# repair on the routed parasitics, in the strip only
# The input ports' budgets count from the mean clock arrival of the registers that the session sees. In flat
# timing of the stack that mean takes in the tiles' registers, which lie about 23 ps later than the strip's,
# so a path from an input port has about 23 ps less there than here: in the top of commit 731288c, in_valid to
# in_ready read +23.5 ps at sign-off and +0.4 ps in flat timing at SS. Setup is therefore repaired to 30 ps of
# margin; on the global-route parasitics of that top only six strip endpoints (in_ready, the input queue's
# count[0] and its four entry clock gates' enables) had less than 30 ps.
global_route -start_incremental
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 4
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
global_connect
puts "tile-to-tile nets: [check_tile_nets], all straight with no top-level cell"

estimate_parasitics -global_routing
report_stage 5_grt_repair
source flow/moorea_mrs/clock_report.tcl
file rename -force $reports/clock.txt $reports/clock_grt.txt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $build/5_route.odb
