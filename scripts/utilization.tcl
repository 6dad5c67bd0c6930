if {![file exists $::env(SCRIPTS_ODB)]} {
  puts "MISS tile_utilization: $::env(SCRIPTS_ODB) does not exist"
  exit 1
}
read_db $::env(SCRIPTS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SCRIPTS_UTILIZATION_PCT)

# cell area without taps, fill and decap, as the floorplan sized the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "note %s, core %.3f x %.3f um" $::env(SCRIPTS_ODB) $core_width $core_height]
puts [format "figure tile_cell_area_um2 %.1f" $area]
puts [format "figure tile_utilization_pct %.2f" $utilization]
if {$utilization > $limit} {
  puts [format "MISS tile_utilization: %.2f%% of the %.3f x %.3f um core, target %.1f%%" \
    $utilization $core_width $core_height $limit]
  exit 1
}
puts [format "PASS tile_utilization: %.2f%% of the %.3f x %.3f um core, target %.1f%%" \
  $utilization $core_width $core_height $limit]
