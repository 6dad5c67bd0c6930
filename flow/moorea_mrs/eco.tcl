set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl

# Routing ECO on the routed database. The router can end with no violation in its own count and
# still leave a wire too close to a supply shape, which sign-off's routing and DRC checks then
# find on the final database. Each net listed in eco_nets.txt loses its wires and is routed again
# from its guides; every other wire stays as routed.
#
# Only the router's first two passes run (-droute_end_iter 1). On a database read back, the
# router's own check counts 70 markers in wires that it did not touch (spacing on M1 and M2 that
# sign-off's routing and DRC checks do not find), and its third pass rips up nets around them whose
# pins then have no access point (DRT-1231, seen on u_serializer.frame[18]/SE). The first pass
# routes the nets that have no wire; the second changes nothing.

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set nets {}
set handle [open flow/moorea_mrs/eco_nets.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in $::env(FLOW_INPUT)"
  }
  if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
    error "eco: $name has no wire or no guides to route again"
  }
  odb::dbWire_destroy [$net getWire]
  lappend nets $net
}
close $handle
puts "eco: routing [llength $nets] nets again: [lmap net $nets {$net getName}]"

if {[llength $nets]} {
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 1 -verbose 1
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "eco: [$net getName] is left without a wire"
    }
  }
}
puts "tile-to-tile nets: [check_tile_nets], all straight with no top-level cell"

write_db $build/5_eco.odb
