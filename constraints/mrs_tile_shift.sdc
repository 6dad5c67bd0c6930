# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan enable
# scan_en is high throughout shift
set_case_analysis 1 [get_ports s_scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# registered ports
# Inputs take 40% of the period and outputs 45%. The hold budget is the same as in
# functional mode, because the neighbours' clocks are as far apart.
set inputs [get_ports {s_rst_n s_fwd_* s_cfg_* s_scan_in* n_ret_*}]
set outputs [get_ports {n_rst_n n_fwd_* n_cfg_* n_scan_out* s_ret_*}]
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min -30 $inputs
set_output_delay {*}$core_clock -max 4500 $outputs
set_output_delay {*}$core_clock -min -20 $outputs

# scan enable feed-through
set_input_delay {*}$core_clock -max 4000 [get_ports s_scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports s_scan_en]
set_output_delay {*}$core_clock -max 4500 [get_ports n_scan_en]
set_output_delay {*}$core_clock -min 0 [get_ports n_scan_en]
