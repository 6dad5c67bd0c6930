# slvt for the multiply-add's critical paths, within the specification's 32% of cells
set flavors {L R SL}
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set top mrs_tile
set build $::env(FLOW_BUILD)
set reports $build/reports
load_design $::env(FLOW_INPUT) $top

# the flow times the shift paths too, so that they get hold repair
set ::mrs_scan_en_free 1
read_sdc constraints/mrs_tile_func.sdc
