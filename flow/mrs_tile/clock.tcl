source flow/mrs_tile/setup.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M4 and M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# one tree from the south-edge clock pin, strong buffers at the root
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc constraints/mrs_tile_func.sdc
estimate_parasitics -placement

# setup, then hold at the fast corner with the neighbours' 50 ps clock offset already in the budgets;
# the margin covers the few ps that the tile loses in flat timing of the stack
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/4_cts.odb
report_stage 4_cts
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
