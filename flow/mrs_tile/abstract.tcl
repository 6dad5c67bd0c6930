# the tile's cells come in three flavors
set flavors {L R SL}
source flow/common/platform.tcl

set top mrs_tile
set views $::env(FLOW_VIEWS)
load_design $::env(FLOW_INPUT) $top
puts "abstract and netlist of $top from stage $::env(FLOW_VIEW_STAGE) ($::env(FLOW_INPUT))"

# the M5 straps stand in the LEF as the VDD and VSS pins, every used layer as an obstruction
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# fillers and taps have no timing view, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$top.v
puts "wrote $views/$top.lef and $views/$top.v"
