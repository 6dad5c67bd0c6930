set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl
source eco/hold.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set round $::env(ECO_ROUND)

# the nets of the last check's markers, routed again with every other net held
set names [marker_nets $::env(ECO_MARKERS_IN)]
puts "eco: round $round, [marker_count $::env(ECO_MARKERS_IN)] markers before it, [llength $names] signal nets in them"
set routed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {![llength [$net getGuides]]} {
    error "eco: $name has no route guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name 1
}
set held [hold $routed]
puts "eco: routing [dict size $routed] nets, [llength $held] held"
detailed_route -output_drc $reports/eco_route_drc_$round.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
release $held

foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "eco: $name is left without a wire"
  }
}
set file [open $reports/eco_nets_$round.txt w]
foreach name $names {
  puts $file $name
}
close $file

puts "tile-to-tile nets: [check_tile_nets], all straight with no top-level cell"

write_db $::env(ECO_OUTPUT)
