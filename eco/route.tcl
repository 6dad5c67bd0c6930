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

# Every other net keeps its wire: while the router works the wire is put aside and the net is held as a
# special net with a copy of its shapes, which the router neither moves nor rips up.
proc hold {routed} {
  set held {}
  set path [odb::dbWirePath]
  set shape_of_path [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $shape_of_path]} {
        set shape [$shape_of_path cget -shape]
        if {[$shape isVia]} {
          set point [$shape_of_path cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $copy $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides

    # The router writes access points only for the pins that it routes, and stops on a stale one of a
    # held pin (signal 11 in dbITerm::setAccessPoint), so held pins keep none.
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $copy $guides]
  }
  return $held
}

proc release {held} {
  foreach entry $held {
    lassign $entry net wire copy guides
    odb::dbSWire_destroy $copy
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }
}

set routed [dict create]
foreach net $nets {
  dict set routed [$net getName] 1
}
set held [hold $routed]
puts "eco: routing [dict size $routed] nets, [llength $held] held"
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
release $held

# The router keeps its own spacing to the held shapes but does not judge every rule against them, corner
# and end-of-line spacing among them, so the rules are checked again over the strip with every net as
# routed. A marker on a routed net is reported with the held nets in it. Routing those held nets too would
# need a second detailed_route, which stops in the same session with DRT-0053 (updateGCWorker cannot find
# frNet in DRWorker), so the markers are left to sign-off's routing check.
set strip [list 0 0 [[$block getDieArea] xMax] [[[lindex [column] 0] getBBox] yMin]]
drt::check_drc -box $strip -output_file $reports/eco_check_drc.rpt
set count 0
set named {}
set handle [open $reports/eco_check_drc.rpt]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set ours 0
  set others {}
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    if {[dict exists $routed $name]} {
      set ours 1
    } elseif {[[$block findNet $name] getSigType] ni {POWER GROUND}} {
      lappend others $name
    }
  }
  if {$ours} {
    incr count
    lappend named {*}$others
  }
}
close $handle
puts "eco: $count markers on routed nets, with [llength [lsort -unique $named]] held nets in them"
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

write_db $build/5_eco.odb
