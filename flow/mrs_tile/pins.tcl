set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# M5 tracks, the tile's only pin layer
set track_offset 0.012
set track_pitch 0.048
set track_count [expr {int(($die_width - $track_offset) / $track_pitch)}]

# tracks beside the supply straps take no pin
set taken {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set low [expr {int(floor(([ord::dbu_to_microns [$box xMin]] - 0.072 - $track_offset) / $track_pitch))}]
      set high [expr {int(ceil(([ord::dbu_to_microns [$box xMax]] + 0.072 - $track_offset) / $track_pitch))}]
      for {set track $low} {$track <= $high} {incr track} {
        dict set taken $track 1
      }
    }
  }
}

# a south pin and its north partner on the free track nearest to x, one track clear on each side
proc place_pair {south north x} {
  set wanted [expr {round(($x - $::track_offset) / $::track_pitch)}]
  for {set step 0} {$step < $::track_count} {incr step} {
    foreach track [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$track < 1 || $track >= $::track_count - 1} continue
      if {[dict exists $::taken [expr {$track - 1}]] || [dict exists $::taken $track] \
          || [dict exists $::taken [expr {$track + 1}]]} continue
      dict set ::taken $track 1
      set x [expr {$::track_offset + $track * $::track_pitch}]
      place_pin -pin_name $south -layer M5 -location [list $x 0] \
        -pin_size {0.024 0.192} -force_to_die_boundary
      if {$north ne ""} {
        place_pin -pin_name $north -layer M5 -location [list $x $::die_height] \
          -pin_size {0.024 0.192} -force_to_die_boundary
      }
      return
    }
  }
  error "no free M5 track for $south"
}

# a group of pairs, west to east around a centre, eight tracks apart
proc place_group {pairs center} {
  set pitch [expr {8 * $::track_pitch}]
  set x [expr {$center - ([llength $pairs] - 1) * $pitch / 2}]
  foreach pair $pairs {
    place_pair {*}$pair $x
    set x [expr {$x + $pitch}]
  }
}

# bus bits, LSB first, with their north partners
proc bus_pairs {name} {
  set width [llength [get_ports "s_${name}\[*\]"]]
  set pairs {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pairs [list "s_${name}\[$bit\]" "n_${name}\[$bit\]"]
  }
  return $pairs
}

# clock at the middle of the south edge
place_pair clk_core "" [expr {$die_width / 2}]

# scan chains, one for each quarter of the width
for {set chain 0} {$chain < 4} {incr chain} {
  place_pair "s_scan_in\[$chain\]" "n_scan_out\[$chain\]" [expr {(2 * $chain + 1) * $die_width / 8}]
}

# configuration chain and constant store in the west
place_group [concat [bus_pairs cfg_data] {{s_cfg_valid n_cfg_valid}}] [expr {0.14 * $die_width}]

# forward words west of the clock
place_group [concat [bus_pairs fwd_data] [bus_pairs fwd_tag] \
  {{s_fwd_first n_fwd_first} {s_fwd_valid n_fwd_valid}}] [expr {0.36 * $die_width}]

# reset and scan enable, both fanning out over the whole tile, east of the clock
place_pair s_rst_n n_rst_n [expr {0.54 * $die_width}]
place_pair s_scan_en n_scan_en [expr {0.56 * $die_width}]

# return path in the east band
place_group [concat [bus_pairs ret_data] [bus_pairs ret_tag] \
  {{s_ret_first n_ret_first} {s_ret_valid n_ret_valid}}] [expr {0.86 * $die_width}]
