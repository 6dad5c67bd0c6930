source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the tile-to-tile nets, at the north pins of tiles 1 to 15, stay bare
# wires, so no repair may touch them
set tiles [column]
foreach tile [lrange $tiles 0 end-1] {
  foreach term [$tile getITerms] {
    if {[string match n_* [[$term getMTerm] getName]] && [$term getNet] != "NULL"} {
      [$term getNet] setDoNotTouch 1
    }
  }
}

# tie cells beside their loads
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.27 $tie_port
}

# timing- and routability-driven global placement
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1

source flow/moorea_mrs/scan.tcl
set stitched [stitch_strip_chains]

# port buffers, then slew, load and setup repair at placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
file delete $reports/check_placement.rpt
check_placement -verbose -report_file_name $reports/check_placement.rpt

set tile_net_count [check_tile_nets]

# every new cell on the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_place.odb
write_verilog $build/5_place.v
report_stage 5_place

# cells and rows of the strip, the channels and the north margin
set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
set tile_top [[[lindex $tiles end] getBBox] yMax]
proc region {y_min y_max} {
  if {$y_max <= $::tile_bottom} {
    return strip
  } elseif {$y_min >= $::tile_top} {
    return north
  }
  return channels
}
set rows_area [dict create strip 0 channels 0 north 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr rows_area [region [$box yMin] [$box yMax]] [expr {[$box dx] * [$box dy]}]
}
set cells_area [dict create strip 0 channels 0 north 0]
set cells_count [dict create strip 0 channels 0 north 0]
set taps_count [dict create strip 0 channels 0 north 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set where [region [$box yMin] [$box yMax]]
  dict incr cells_area $where [expr {[$box getDX] * [$box getDY]}]
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    dict incr taps_count $where
  } else {
    dict incr cells_count $where
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $reports/place.txt w]
puts $report "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"
foreach where {strip channels north} {
  set rows [dict get $rows_area $where]
  set used [dict get $cells_area $where]
  puts $report [format "%-8s %6d cells and %4d taps, %7.1f um2 in %7.1f um2 of rows, %5.1f%% used" $where \
    [dict get $cells_count $where] [dict get $taps_count $where] [expr {$used / 1e6}] [expr {$rows / 1e6}] \
    [expr {100.0 * $used / $rows}]]
}
puts $report "tile-to-tile nets $tile_net_count, all straight with no top-level cell"
set pins [open $reports/pins.txt]
puts $report [read -nonewline $pins]
close $pins
foreach {chain length} $stitched {
  puts $report "scan chain $chain: $length flops"
}
lassign [corner_slack slow max] setup_worst setup_total
lassign [corner_slack fast min] hold_worst hold_total
puts $report "setup at slow: worst $setup_worst ps, total $setup_total ps; hold at fast: worst $hold_worst ps, total $hold_total ps (ideal clocks, placement parasitics)"
close $report
