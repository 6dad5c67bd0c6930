# a copy of a database with unplaced cells added: buffers named as hold repair names them,
# and SLVT inverters, each a given share of the cells or of the area
read_db $::env(SCRIPTS_ODB)
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight]) / $dbu / $dbu}]
set buffers [expr {int(ceil($area * $::env(SCRIPTS_AREA_SHARE) / $buffer_area))}]
for {set index 0} {$index < $buffers} {incr index} {
  odb::dbInst_create $block $buffer "${::env(SCRIPTS_HOLD_PREFIX)}selftest_$index"
}

set inverter [$db findMaster INVx1_ASAP7_75t_SL]
set inverters [expr {int(ceil(($cells + $buffers) * $::env(SCRIPTS_SLVT_SHARE)))}]
for {set index 0} {$index < $inverters} {incr index} {
  odb::dbInst_create $block $inverter "slvt_selftest_$index"
}
puts "added $buffers buffers of [format %.1f [expr {$buffers * $buffer_area}]] um2 and $inverters SLVT inverters"
write_db $::env(SCRIPTS_OUTPUT)
