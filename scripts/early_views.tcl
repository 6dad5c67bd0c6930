# netlist and placement-estimated parasitics of a database that is not routed yet
source flow/common/platform.tcl
load_design $::env(SCRIPTS_ODB) ""
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SCRIPTS_SPEF)
write_verilog $::env(SCRIPTS_NETLIST)
puts "wrote $::env(SCRIPTS_NETLIST) and $::env(SCRIPTS_SPEF) from $::env(SCRIPTS_ODB)"
