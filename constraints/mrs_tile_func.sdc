# clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan enable
if {![info exists ::mrs_scan_en_free] || !$::mrs_scan_en_free} {
  # scan_en is low in functional operation; the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports s_scan_en]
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

# registered ports
# Neighbours' port registers may be clocked 50 ps apart. Of the 862 ps between edges, 50 ps go to
# that offset and 10 ps to the channel, which leaves 401 ps inside each tile and 461 ps of input and
# output delay. Every output reaches its pin at least 20 ps after the clock, so an input may change
# 30 ps before it, and the tile pads its input hold paths for that.
set inputs [get_ports {s_rst_n s_fwd_* s_cfg_* s_scan_in* n_ret_*}]
set outputs [get_ports {n_rst_n n_fwd_* n_cfg_* n_scan_out* s_ret_*}]
set_input_delay {*}$core_clock -max 461 $inputs
set_input_delay {*}$core_clock -min -30 $inputs
set_output_delay {*}$core_clock -max 461 $outputs
set_output_delay {*}$core_clock -min -20 $outputs

# scan enable feed-through, static in functional operation
set_input_delay {*}$core_clock -max 200 [get_ports s_scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports s_scan_en]
set_output_delay {*}$core_clock -max 200 [get_ports n_scan_en]
set_output_delay {*}$core_clock -min 0 [get_ports n_scan_en]
