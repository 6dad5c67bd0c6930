set ::clock_tree_built 1
source flow/mrs_tile/setup.tcl

# every row filled, taps kept, with fillers of each cell's own flavor; no decap, which can break
# spacing to the routed wires
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# the database and the DEF go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_clock_figures $reports/6_final_clock.rpt clk_core clk_core {s_scan_en n_scan_en}
report_clock_slew $reports/6_final_clock_slew_slow.rpt clk_core 60
