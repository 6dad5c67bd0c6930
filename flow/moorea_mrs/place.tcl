source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the tile-to-tile nets, at the north pins of tiles 1 to 15, stay bare
# wires, so no repair may touch them
set tiles [column]
set tile_nets {}
foreach tile [lrange $tiles 0 end-1] next [lrange $tiles 1 end] {
  foreach term [$tile getITerms] {
    if {[string match n_* [[$term getMTerm] getName]]} {
      lappend tile_nets [list $term [$term getNet] $next]
      if {[$term getNet] != "NULL"} {
        [$term getNet] setDoNotTouch 1
      }
    }
  }
}

# tie cells beside their loads, and port buffers
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.27 $tie_port
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# global placement, timing-driven once the top has constraints
set timing_driven [expr {[llength [all_clocks]] > 0 ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
file delete $reports/check_placement.rpt
check_placement -verbose -report_file_name $reports/check_placement.rpt

# each tile-to-tile net joins a north pin to the south pin of the next tile
# exactly above it, with nothing else on the net
set crooked {}
foreach entry $tile_nets {
  lassign $entry term net next
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  if {$net == "NULL" || [$term getNet] != $net || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    lappend crooked $name
    continue
  }
  set other [lindex [lsearch -all -inline -not [$net getITerms] $term] 0]
  set centers [lmap pin [list $term $other] {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
  if {[$other getInst] != $next || ![string match s_* [[$other getMTerm] getName]]
      || [lindex $centers 0] != [lindex $centers 1]} {
    lappend crooked $name
  }
}
if {[llength $tile_nets] == 0 || [llength $crooked] > 0} {
  error "tile-to-tile nets that are not straight: $crooked"
}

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
puts $report "tile-to-tile nets [llength $tile_nets], all straight with no top-level cell"
set pins [open $reports/pins.txt]
puts $report [read -nonewline $pins]
close $pins
if {[llength [all_clocks]] > 0} {
  lassign [corner_slack slow max] setup_worst setup_total
  lassign [corner_slack fast min] hold_worst hold_total
  puts $report "setup at slow: worst $setup_worst ps, total $setup_total ps; hold at fast: worst $hold_worst ps, total $hold_total ps (ideal clocks, placement parasitics)"
} else {
  puts $report "not timed: no constraints"
}
close $report
