source flow/moorea_mrs/setup.tcl

proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# track origin and pitch of a layer across the edge that carries its pins
proc tracks {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis == "x"} {
    lrange [$grid getGridPatternX 0] 0 2
  } else {
    lrange [$grid getGridPatternY 0] 0 2
  }
}

# spreads names evenly from low to high, alternating between two layers, each
# pin on the nearest track of its own layer
proc spread {names layers axis low high edge} {
  set count [llength $names]
  set step [expr {double($high - $low) / ($count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [tracks $layer $axis] origin - pitch
    set target [expr {$low + $index * $step}]
    set position [expr {$origin + round(($target - $origin) / double($pitch)) * $pitch}]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    if {$axis == "x"} {
      set location [list [um $position] [um $edge]]
      set size [list [um $width] 0.24]
    } else {
      set location [list [um $edge] [um $position]]
      set size [list 0.24 [um $width]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $step
}

set block [ord::get_db_block]
set die [$block getDieArea]
set corner_clearance [ord::microns_to_dbu 1.08]

# south edge, in the order of the residue spine
# the 519 pins would take every fifth M5 track, so they alternate between M5
# and M7, which gives each layer a pin about every 0.48 um and leaves M3 to
# the strip's cells
set south [concat \
  [bits in_data*] [bits in_tag*] in_valid in_ready \
  out_valid [bits out_tag*] [bits out_data*]]
set south_step [spread $south {M5 M7} x \
  [expr {[$die xMin] + $corner_clearance}] [expr {[$die xMax] - $corner_clearance}] [$die yMin]]

# west edge, from the south corner up to the top of the strip, on M4 and M6
# for the same reason
set tile_bottom [[[lindex [column] 0] getBBox] yMin]
set west [concat \
  apb_psel apb_penable apb_pwrite [bits apb_paddr*] [bits apb_pwdata*] [bits apb_pstrb*] [bits apb_pprot*] \
  [bits apb_prdata*] apb_pready apb_pslverr \
  pclk presetn rst_n clk_core \
  scan_en [bits scan_in*] [lrange [bits scan_out*] 4 end]]
set west_step [spread $west {M4 M6} y \
  [expr {[$die yMin] + $corner_clearance}] [expr {$tile_bottom - $corner_clearance}] [$die xMin]]

# north edge, each stack chain output straight above tile 16's own pin
set north_tile [lindex [column] end]
foreach port [lrange [bits scan_out*] 0 3] {
  regexp {\[(\d+)\]} $port - chain
  set box [[$north_tile findITerm "n_scan_out\[$chain\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  place_pin -pin_name $port -layer M5 -location [list [um $x] [um [$die yMax]]] \
    -pin_size [list [um [[[ord::get_db_tech] findLayer M5] getWidth]] 0.24] -force_to_die_boundary
}

# every port placed
set unplaced [lmap term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getFirstPinPlacementStatus] != "NONE"} {
    continue
  }
  $term getName
}]
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

write_db $build/3_pins.odb

# report
set report [open $reports/pins.txt w]
puts $report "south pitch [um [expr {round($south_step)}]] um over [llength $south] pins, west pitch [um [expr {round($west_step)}]] um over [llength $west] pins"
set counts [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set pin [lindex [$term getBPins] 0]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  dict incr counts "$edge $layer"
}
foreach key [lsort [dict keys $counts]] {
  puts $report "$key [dict get $counts $key]"
}
close $report
