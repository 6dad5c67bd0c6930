source flow/mrs_tile/setup.tcl

# timing- and routability-driven global placement, ten points above the utilization
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1

source flow/mrs_tile/scan.tcl

# port buffers, then slew, load and setup repair at placement
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring

# the flow stops on an illegal placement, an unconstrained endpoint or an unconnected supply
check_placement -verbose
if {![check_setup -verbose]} {
  error "timing checks are missing"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
write_db $build/3_place.odb
write_def $build/3_place.def
report_stage 3_place
