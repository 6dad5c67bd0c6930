suppress_msg 1212

foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
source $::env(POWER_SDC)

# only the loads and drivers go on to the power session, in its units
set_cmd_units -time ns -capacitance pF -resistance kOhm
set written $::env(POWER_PORTS).full
write_sdc -digits 9 $written
set in [open $written]
set out [open $::env(POWER_PORTS) w]
set kept 0
foreach line [split [read $in] \n] {
  if {[regexp {^set_(load|driving_cell) } $line]} {
    puts $out $line
    incr kept
  }
}
close $in
close $out
puts "wrote $kept loads and drivers to $::env(POWER_PORTS)"
if {$kept == 0} {
  file delete $::env(POWER_PORTS)
  exit 1
}
