# the tile's cells come in three flavors
set flavors {L R SL}
source flow/common/platform.tcl

set top mrs_tile
set mode $::env(FLOW_MODE)
load_design $::env(FLOW_INPUT) $top
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_INPUT)
}

# the written constraints carry the reference pins that at_mean_arrival chose on this layout
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
write_sdc -no_timestamp -digits 3 $::env(FLOW_SDC_OUTPUT)
puts "wrote $::env(FLOW_SDC_OUTPUT) for mode $mode from stage $::env(FLOW_VIEW_STAGE)"
