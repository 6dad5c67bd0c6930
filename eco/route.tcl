set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# A net is routed again when the released database does not have it or gave it other pins. Every other
# wire stays as routed.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
proc pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  lsort $names
}
set released [dict create]
foreach net [[[$start getChip] getBlock] getNets] {
  dict set released [$net getName] [pins $net]
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $released $name] && [dict get $released $name] eq [pins $net]} continue
  lappend nets $net
}
puts "eco: [llength $nets] nets to route"
set file [open $reports/eco_nets.txt w]
foreach net $nets {
  puts $file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
foreach net $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: [$net getName] is left without a wire"
  }
}
puts "tile-to-tile nets: [check_tile_nets], all straight with no top-level cell"

write_db $build/5_eco.odb
