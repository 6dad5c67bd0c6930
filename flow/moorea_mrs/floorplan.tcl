source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]
puts "scan flops swapped: [swap_scan_flops [[$block findBTerm scan_en] getNet]]"

proc snap_up {value grid} {
  expr {int(ceil(double($value) / $grid)) * $grid}
}

# plan values
set channel [ord::microns_to_dbu 6.0]
set strip_height [ord::microns_to_dbu 28.0]
set north_margin [ord::microns_to_dbu 4.0]
set side_margin [ord::microns_to_dbu 2.0]
set core_inset [ord::microns_to_dbu 1.08]
set row_halo [ord::microns_to_dbu 0.54]
set shortest_row [ord::microns_to_dbu 2.0]
set clock_opening [ord::microns_to_dbu 8.0]

# tiles, south to north
set tiles [column]
if {[llength $tiles] != 16} {
  error "expected 16 mrs_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# placement and track grids
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site != "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch [$m5 getPitch]

# a tile origin on both the site grid and the M5 track grid puts every tile
# pin on a top-level track, so the pins of neighbouring tiles line up exactly
set tile_grid $site_width
while {$tile_grid % $m5_pitch != 0} {
  incr tile_grid $site_width
}

# die and core
set tile_x [snap_up $side_margin $tile_grid]
set die_width [snap_up [expr {2 * $tile_x + $tile_width}] $site_width]
set core_left [snap_up $core_inset $site_width]
set core_right [expr {$core_left + ($die_width - 2 * $core_left) / $site_width * $site_width}]

set core_bottom [snap_up $core_inset $row_height]
set tile_y [expr {$core_bottom + [snap_up [expr {$strip_height - $core_bottom}] $row_height]}]
set tile_pitch [snap_up [expr {$tile_height + $channel}] $row_height]
set column_top [expr {$tile_y + 15 * $tile_pitch + $tile_height}]
set core_top [expr {$core_bottom + [snap_up [expr {$column_top + $north_margin - $core_inset - $core_bottom}] $row_height]}]
set die_height [expr {$core_top + $core_inset}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_left] [um $core_bottom] [um $core_right] [um $core_top]]
source $platform/openRoad/make_tracks.tcl

# tile column
set index 0
foreach tile $tiles {
  set y [expr {$tile_y + $index * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list [um $tile_x] [um $y]] -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr index
}

# every tile pin must sit on a top-level M5 track
set m5_tracks [$block findTrackGrid $m5]
set m5_origin [lindex [$m5_tracks getGridPatternX 0] 0]
set m5_step [lindex [$m5_tracks getGridPatternX 0] 2]
foreach term [[lindex $tiles 0] getITerms] {
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [[$term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] != "M5"} {
        continue
      }
      set center [expr {$tile_x + ([$box xMin] + [$box xMax]) / 2}]
      if {($center - $m5_origin) % $m5_step != 0} {
        error "tile pin [[$term getMTerm] getName] at x [um $center] is off the M5 tracks"
      }
    }
  }
}

# rows are cut around the tiles, and a channel keeps rows only under the
# clock pin of the tile above it, for the leaf buffers of the clock tree
# the soft blockage over those rows keeps global placement out and lets the
# legalizer in
cut_rows -halo_width_x [um $row_halo] -halo_width_y [um $row_halo] -row_min_width [um $shortest_row]
set channels {}
for {set index 1} {$index < 16} {incr index} {
  set tile [lindex $tiles $index]
  set bottom [[[lindex $tiles [expr {$index - 1}]] getBBox] yMax]
  set top [[$tile getBBox] yMin]
  set clock_box [[$tile findITerm clk_core] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set opening_left [expr {$core_left + ($clock_x - $clock_opening / 2 - $core_left) / $site_width * $site_width}]
  set opening_sites [expr {[snap_up $clock_opening $site_width] / $site_width}]
  set opening_right [expr {$opening_left + $opening_sites * $site_width}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
      set name [$row getName]
      set orient [$row getOrient]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $opening_left [$box yMin] $orient HORIZONTAL $opening_sites $site_width
    }
  }
  create_blockage -region [list [um $core_left] [um $bottom] [um $opening_left] [um $top]]
  create_blockage -region [list [um $opening_right] [um $bottom] [um $core_right] [um $top]]
  create_blockage -region [list [um $opening_left] [um $bottom] [um $opening_right] [um $top]] -soft
  lappend channels [list [$tile getName] [um $bottom] [um $top] [um $opening_left] [um $opening_right]]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [um $row_halo] -halo_width_y [um $row_halo] -row_min_width [um $shortest_row]

write_db $build/2_floorplan.odb

# report
set report [open $reports/floorplan.txt w]
puts $report "die [um $die_width] x [um $die_height] um"
puts $report "core [um $core_left] [um $core_bottom] [um $core_right] [um $core_top]"
puts $report "tile [$tile_master getName] [um $tile_width] x [um $tile_height] um, column at x [um $tile_x], pitch [um $tile_pitch] um, channel [um [expr {$tile_pitch - $tile_height}]] um"
puts $report "strip rows [um $core_bottom] to [um [expr {$tile_y - $row_halo}]] um"
puts $report "north margin [um [expr {$die_height - $column_top}]] um"
foreach tile $tiles {
  set box [$tile getBBox]
  puts $report [format "%-10s %9s %9s %s" [$tile getName] [um [$box xMin]] [um [$box yMin]] [$tile getOrient]]
}
foreach entry $channels {
  puts $report "channel below [lindex $entry 0]: y [lindex $entry 1] to [lindex $entry 2], clock opening x [lindex $entry 3] to [lindex $entry 4]"
}
close $report
