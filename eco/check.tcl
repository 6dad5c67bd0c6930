set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl
source eco/hold.tcl

# Rules checked in a session of their own: a check in the routing session reads the router's own copy of the
# design, in which the held nets are special nets, and misses corner spacing against them.
set block [ord::get_db_block]
drt::check_drc -output_file $::env(ECO_MARKERS)
puts "eco: [marker_count $::env(ECO_MARKERS)] markers, [llength [marker_nets $::env(ECO_MARKERS)]] signal nets in them"
