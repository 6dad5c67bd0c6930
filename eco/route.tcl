set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# A net is routed again when the released database does not have it or gave it other pins.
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
puts "eco: [llength $nets] nets created or given other pins"

# A released wire on M1 to M3 over a new cell would block the access to its pins, so such a net is
# routed again too.
set start_block [[$start getChip] getBlock]
set bucket_size [ord::microns_to_dbu 2]
set footprints [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ECO_FILLER_* $name] || [$start_block findInst $name] ne "NULL"} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
    dict lappend footprints "$x [expr {[$box yMin] / 270}]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_new_cell {x1 y1 x2 y2} {
  for {set x [expr {$x1 / $::bucket_size}]} {$x <= $x2 / $::bucket_size} {incr x} {
    for {set row [expr {$y1 / 270}]} {$row <= $y2 / 270} {incr row} {
      if {![dict exists $::footprints "$x $row"]} continue
      foreach box [dict get $::footprints "$x $row"] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          return 1
        }
      }
    }
  }
  return 0
}
set held_layers {M1 M2 M3 V1 V2}
set listed [dict create]
foreach net $nets {
  dict set listed [$net getName] 1
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $listed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set hit 0
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == 12} break
    if {$opcode in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set width [expr {[[$decoder getLayer] getWidth] / 2}]
      set last ""
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$layer in $held_layers} {
        lassign $point x y
        if {$last eq ""} {
          set last $point
        }
        lassign $last lx ly
        set hit [over_new_cell [expr {min($x, $lx) - $width}] [expr {min($y, $ly) - $width}] \
          [expr {max($x, $lx) + $width}] [expr {max($y, $ly) + $width}]]
      }
      set last $point
    } elseif {$opcode in {6 7}} {
      set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M1 M2} && $last ne ""} {
        lassign $last x y
        set hit [over_new_cell [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]
      }
      set layer [[$via getTopLayer] getName]
    }
  }
  if {$hit} {
    lappend nets $net
    incr cleared
  }
}
puts "eco: $cleared released nets cross a new cell on M1 to M3"
puts "eco: [llength $nets] nets to route"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source eco/hold.tcl

set routed [dict create]
foreach net $nets {
  dict set routed [$net getName] 1
}
set held [hold $routed]
puts "eco: routing [dict size $routed] nets, [llength $held] held"
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
release $held

# The router keeps its own spacing to the held shapes but does not judge every rule against them, corner
# and end-of-line spacing among them. This check reads the router's copy of the design, in which the held nets
# are still special, so it misses those rules too, and eco/check.tcl checks them again in a session of its own.
# A second detailed_route in this session stops with DRT-0053 (updateGCWorker cannot find frNet in DRWorker).
drt::check_drc -output_file $::env(ECO_MARKERS)
puts "eco: [marker_count $::env(ECO_MARKERS)] markers with every net routed, [llength [marker_nets $::env(ECO_MARKERS)]] signal nets in them"
set file [open $reports/eco_nets.txt w]
foreach net $nets {
  puts $file [$net getName]
}
close $file
foreach net $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: [$net getName] is left without a wire"
  }
}
puts "tile-to-tile nets: [check_tile_nets], all straight with no top-level cell"

write_db $::env(ECO_OUTPUT)
