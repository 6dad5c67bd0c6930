# a copy of the placed tile with n_fwd_data[3] moved two tracks east of its partner
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm "n_fwd_data\[3\]"] getBPins] 0] getBoxes] 0]
set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + 0.096}]
set y [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name "n_fwd_data\[3\]" -layer M5 -location [list $x $y] \
  -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(FLOW_OUTPUT)
