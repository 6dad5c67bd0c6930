set ::clock_tree_built 1
source flow/mrs_tile/setup.tcl
set_wire_rc -clock -layers {M4 M5}
set block [ord::get_db_block]

# timing on the extracted routed layout, one parasitics file for both corners
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
lassign [corner_slack slow max] setup_worst setup_total
lassign [corner_slack fast min] hold_worst hold_total
puts "routed: setup $setup_worst ps (tns $setup_total) at slow, hold $hold_worst ps (tns $hold_total) at fast"

# Hold keeps at least 5 ps inside the tile, which flat timing of the stack loses; the repair aims
# at 6, because rerouting the repaired nets takes back up to 1 ps.
set hold_margin 6
if {$setup_worst >= 0 && $hold_worst >= $hold_margin} {
  puts "no ECO: the routed tile meets setup and the hold margin"
  write_db $build/5_3_eco.odb
  return
}

# cells and connections before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  set changed [expr {![dict exists $connections [$net getName]] \
    || [dict get $connections [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$changed} break
    set changed [expr {![dict exists $before [$inst getName]] \
      || [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -save_guide_updates -verbose 1 \
  -output_drc $reports/5_3_eco_drc.rpt
puts "router violations: [drt::detailed_route_num_drvs]"
write_db $build/5_3_eco.odb
