# four chains over four bands of the width, each between its own pins
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]

set chains 4
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set members {}
  foreach entry [lrange $flops $first $last] {
    lappend members [lindex $entry 1]
  }
  set length [stitch_chain $members "s_scan_in\[$chain\]" "n_scan_out\[$chain\]"]
  puts "scan chain $chain: $length flops"
}
