# clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan enable
if {![info exists ::mrs_scan_en_free] || !$::mrs_scan_en_free} {
  # scan_en is low in functional operation; the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# tile column
# Every forwarded word leaves a tile's multiply-add reduced below its 31-bit prime, so bit 31
# of n_fwd_data is tied low inside the tile, and its timing view has no arc to that pin.
set_case_analysis 0 [get_pins {u_tile_*/n_fwd_data[31]}]
if {![info exists ::mrs_scan_en_free] || !$::mrs_scan_en_free} {
  # n_scan_en is a wire from s_scan_en inside each tile, so it is low like scan_en
  set_case_analysis 0 [get_pins u_tile_*/n_scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# Timing views are written without the input driver, because write_timing_model counts the
# clock port's driver into every arc.
if {![info exists ::mrs_timing_view] || !$::mrs_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# input words, results and the core chains
set core_inputs [get_ports {in_data* in_tag* in_valid scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {in_ready out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 355 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# apb and the pclk chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[6]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[6]}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# asynchronous resets
# rst_n is asynchronous and enters only two-stage synchronizers, so its wire is bounded by one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 889
# rst_n has no hold check, for the same reason
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and enters only a two-stage synchronizer, so its wire is bounded by one core period
set_max_delay -ignore_clock_latency -from [get_ports presetn] 889
# presetn has no hold check, for the same reason
set_false_path -hold -from [get_ports presetn]

# pclk and clk_core crossing
# The push request and acknowledge, the load level and the status pass two-stage synchronizers, and
# the push data is held stable from request to acknowledge, so each crossing path is bounded by one
# core period and needs no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] 889
# core to pclk: acknowledge, error and status into pclk synchronizers, bounded likewise
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] 889
# no hold check from pclk to clk_core, since every path ends at a synchronizer or at data held stable
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# no hold check from clk_core to pclk, since every path ends at a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
