source flow/common/platform.tcl
source flow/common/reports.tcl

set top moorea_mrs
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# tile abstract and its timing views
read_lef $::env(FLOW_TILE_LEF)
read_liberty -corner slow $::env(FLOW_TILE_LIB_SLOW)
read_liberty -corner fast $::env(FLOW_TILE_LIB_FAST)

load_design $::env(FLOW_INPUT) $top
if {[file exists $::env(FLOW_SDC)]} {
  read_sdc $::env(FLOW_SDC)
}

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# tiles, south to north
proc column {} {
  set block [ord::get_db_block]
  lmap name [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mrs_tile" *] {get_full_name $cell}]] {
    $block findInst $name
  }
}
