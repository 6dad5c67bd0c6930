source flow/mrs_tile/setup.tcl

set block [ord::get_db_block]
set enable_net [[$block findBTerm s_scan_en] getNet]
puts "scan flops swapped: [swap_scan_flops $enable_net]"

# Outline fixed at RTL freeze, from the frozen netlist's 4,095 um2 of cells at 60% utilization and three
# times as wide as tall. It is no longer derived here, so a netlist change moves neither the tile nor the
# column pitch; the utilization that the netlist gives is reported against the 60% instead.
set site_width 0.054
set row_height 0.270
set core_width 143.370
set core_height 47.790
set planned_utilization 0.60
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / double([$block getDbUnitsPerMicron]) ** 2}]

# two rows and ten sites of margin hold the pins clear of the rails
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# the tile stays below M6, which the top keeps for its own routes
set_routing_layers -signal M2-M5 -clock M4-M5
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% against %.0f%% planned" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}] [expr {100 * $planned_utilization}]]

# taps in a checkerboard 25 um apart, endcaps at the row ends
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

source flow/mrs_tile/pdn.tcl
source flow/mrs_tile/pins.tcl

write_db $build/2_floorplan.odb
report_stage 2_floorplan
