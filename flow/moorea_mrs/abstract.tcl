# Abstract and netlist of the whole block from the routed database.
source flow/common/platform.tcl

set top moorea_mrs
set views $::env(FLOW_VIEWS)
read_lef $::env(FLOW_TILE_LEF)
load_design $::env(FLOW_INPUT) $top
puts "abstract and netlist of $top ($::env(FLOW_INPUT))"

# the M9 bump straps stand in the LEF as the VDD and VSS pins, every used layer as an obstruction
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# fillers and taps have no timing view, so the netlist leaves them out; the tiles stay instances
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
