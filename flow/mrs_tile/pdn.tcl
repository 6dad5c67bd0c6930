add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails along the rows, M5 straps as the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps 112 M5 tracks apart, with both nets' centre lines on tracks
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_track [expr {ceil(($core_left + 0.4 - 0.012) / 0.048) * 0.048 + 0.012}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 \
  -offset [expr {$first_track - 0.06 - $core_left}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
