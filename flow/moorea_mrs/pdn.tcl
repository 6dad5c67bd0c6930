source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# plan values
set strap_pitch [ord::microns_to_dbu 5.4]
set mesh_pitch [ord::microns_to_dbu 10.8]
set bump_pitch [ord::microns_to_dbu 50.0]
set bump_size [ord::microns_to_dbu 16.0]

set tiles [column]
set column_left [[[lindex $tiles 0] getBBox] xMin]
set column_right [[[lindex $tiles 0] getBBox] xMax]
set strip_top [expr {[[[lindex $tiles 0] getBBox] yMin] - [ord::microns_to_dbu 0.54]}]
set tile_pitch [expr {[[[lindex $tiles 1] getBBox] yMin] - [[[lindex $tiles 0] getBBox] yMin]}]
set channel_center [expr {([[[lindex $tiles 0] getBBox] yMax] + [[[lindex $tiles 1] getBBox] yMin]) / 2}]
set north_center [expr {([[[lindex $tiles end] getBBox] yMax] + [$core yMax]) / 2}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# clock opening of the channels and the tile pins that cross them
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [[[lindex $tiles 0] getBBox] yMax] && [$box yMax] < [[[lindex $tiles 1] getBBox] yMin]} {
    set opening [list [$box xMin] [$box xMax]]
    break
  }
}
set pin_x {}
foreach term [[lindex $tiles 0] getITerms] {
  if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
    lappend pin_x [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
  }
}

# the opening's rows get one M5 strap pair on tracks that no tile pin uses,
# so that every tile-to-tile net keeps its straight M5 track
set strap_width [ord::microns_to_dbu 0.12]
set pair_width [expr {2 * $strap_width + [ord::microns_to_dbu 0.072]}]
set clearance [expr {[ord::microns_to_dbu 0.072] + [[$tech findLayer M5] getWidth] / 2}]
proc free_for_pair {x} {
  global opening pin_x pair_width clearance
  if {$x - $clearance < [lindex $opening 0] || $x + $pair_width + $clearance > [lindex $opening 1]} {
    return 0
  }
  foreach pin $pin_x {
    if {$pin > $x - $clearance && $pin < $x + $pair_width + $clearance} {
      return 0
    }
  }
  return 1
}
set center [expr {([lindex $opening 0] + [lindex $opening 1]) / 2}]
set window ""
for {set shift 0} {$window == "" && $center + $shift < [lindex $opening 1]} {incr shift [[$tech findLayer M5] getPitch]} {
  foreach x [list [expr {$center + $shift}] [expr {$center - $shift - $pair_width}]] {
    if {$window == "" && [free_for_pair $x]} {
      set window $x
    }
  }
}
if {$window == ""} {
  error "no free tracks for a strap pair in the clock opening [um [lindex $opening 0]] to [um [lindex $opening 1]]"
}

# M5 is kept out of the channels and the north margin while the grid is
# built, except in that window
set m5 [$tech findLayer M5]
set keepouts [list \
  [odb::dbObstruction_create $block $m5 $column_left $strip_top [expr {$window - $clearance}] [$core yMax]] \
  [odb::dbObstruction_create $block $m5 [expr {$window + $pair_width + $clearance}] $strip_top $column_right [$core yMax]]]

# rails, and strip straps lined up with the window
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set strip_offset [expr {$column_left - [$core xMin] + ($window - $column_left) % $strap_pitch}]
set strip_straps [expr {($column_right - [$core xMin] - $strip_offset - $pair_width) / $strap_pitch + 1}]
add_pdn_stripe -grid core -layer M5 -width [um $strap_width] -spacing 0.072 -pitch [um $strap_pitch] \
  -offset [um $strip_offset] -number_of_straps $strip_straps

# a strap pair in each side margin, for the full-width rows of the north margin
foreach margin_offset [list \
    [expr {($column_left - [$core xMin] - $pair_width) / 2}] \
    [expr {$column_right - [$core xMin] + ([$core xMax] - $column_right - $pair_width) / 2}]] {
  add_pdn_stripe -grid core -layer M5 -width [um $strap_width] -spacing 0.072 -pitch [um $strap_pitch] \
    -offset [um $margin_offset] -number_of_straps 1
}

# M6 across the strip, across the middle of each channel and of the north margin
set m6_pair [ord::microns_to_dbu [expr {2 * 0.288 + 0.096}]]
set m6_offset [ord::microns_to_dbu 0.513]
set m6_straps [expr {($strip_top - [$core yMin] - $m6_offset - $m6_pair) / $strap_pitch + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [um $strap_pitch] \
  -offset [um $m6_offset] -number_of_straps $m6_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [um $tile_pitch] \
  -offset [um [expr {$channel_center - $m6_pair / 2 - [$core yMin]}]] -number_of_straps 15
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [um $tile_pitch] \
  -offset [um [expr {$north_center - $m6_pair / 2 - [$core yMin]}]] -number_of_straps 1

# mesh over the whole die; M8 and M9 carry a strap of each rail every 5.4 um, because at the workload's
# power a 10.8 um pitch left VSS 2% down between its two bump columns
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch [um $mesh_pitch] -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch [um $strap_pitch] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch [um $strap_pitch] -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays above M6 break the deck's via spacing (45 nm on
# V6 and V7) and the width rule of V8, so the cut pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M6 straps across each tile's M5 supply pins, up to the M7 mesh
define_pdn_grid -name tiles -macro -cells mrs_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch [um $strap_pitch] -offset 1.0
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb

# bumps: each rail on its own 50 um grid, the VSS grid offset from the VDD
# grid by half a pitch in both axes, and each bump fed as points on its own
# rail's M9 straps under a 16 um pad
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set first_x [expr {$center_x - ($center_x - [$die xMin] - $bump_size / 2) / ($bump_pitch / 2) * ($bump_pitch / 2)}]
set first_y [expr {[$die yMin] + $bump_pitch / 2}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
foreach {net_name shift} {VDD 0 VSS 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend straps $box
      }
    }
  }
  for {set bump_x [expr {$first_x + $shift * $bump_pitch / 2}]} {$bump_x <= [$die xMax] - $bump_size / 2} {incr bump_x $bump_pitch} {
    for {set bump_y [expr {$first_y + $shift * $bump_pitch / 2}]} {$bump_y <= [$die yMax] - $bump_size / 2} {incr bump_y $bump_pitch} {
      dict incr bumps $net_name
      foreach box $straps {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($x - $bump_x) > $bump_size / 2} {
          continue
        }
        foreach step {-3 -1 1 3} {
          set y [expr {$bump_y + $step * $bump_size / 8}]
          if {$y >= [$box yMin] && $y <= [$box yMax]} {
            dict lappend sources $net_name [list $x $y]
          }
        }
      }
    }
  }
}

# power sources for sign-off
set toml [open $reports/power_sources.toml w]
puts $toml "# generated by flow/moorea_mrs/pdn.tcl from the power grid of $build/4_pdn.odb"
puts $toml {[power]}
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $sources $net_name] {
    format {["M9", %s, %s]} [um [lindex $point 0]] [um [lindex $point 1]]
  }]
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $toml

set report [open $reports/pdn.txt w]
puts $report "channel strap pair at x [um $window] um, in the clock opening [um [lindex $opening 0]] to [um [lindex $opening 1]] um"
foreach net_name {VDD VSS} {
  puts $report "$net_name [dict get $bumps $net_name] bumps, [llength [dict get $sources $net_name]] source points on M9"
}
close $report
