# The constraints of one mode as the routed block was timed: the reference pins that
# at_mean_arrival chose on this layout are written out as numbers.
source flow/common/platform.tcl

set top moorea_mrs
set mode $::env(FLOW_MODE)
read_lef $::env(FLOW_TILE_LEF)
read_liberty -corner slow $::env(FLOW_TILE_LIB_SLOW)
read_liberty -corner fast $::env(FLOW_TILE_LIB_FAST)
load_design $::env(FLOW_INPUT) $top
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_INPUT)
}

set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
write_sdc -no_timestamp -digits 3 $::env(FLOW_SDC_OUTPUT)
puts "wrote $::env(FLOW_SDC_OUTPUT) for mode $mode"
