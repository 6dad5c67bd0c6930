source flow/mrs_tile/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Each clock gate drives the root of its own tree, which ICGx1 from the wrapper leaves at 80 ps
# of slew at SS, so the gates are taken at four times that drive.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    incr gates
  }
}
puts "clock gates resized: $gates"

# root buffer on the clock pin in the middle of the south edge, so that the port drives no long wire
set port_net [[$block findBTerm clk_core] getNet]
set tree_net [odb::dbNet_create $block clk_core_root]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clock_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $tree_net
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core_bottom [[$block getCoreArea] yMin]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [[$root getMaster] getWidth]) / 2}] $core_bottom
$root setPlacementStatus PLACED
global_connect
detailed_placement

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M4 and M5 (20 and 19 ohm/um).
set_wire_rc -clock -layers {M4 M5}

# The H-tree stops splitting at 15 sinks, so one branch buffer drove nine leaf buffers over
# 20 um and reached 65 ps at SS on the routed estimate. A fanout limit of 8, which the tree
# builder follows, and a buffer every 10 um keep every level below the 60 ps clock slew limit.
set_max_fanout 8 [current_design]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 10 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# drivers of clock nets with a sink above 45 ps at SS go up one size, which leaves room for the routed wires
set larger {
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set resized {}
  foreach name [clock_network_pins clk_core] {
    if {[get_property [get_pins $name] slew_max] <= 45} continue
    set driver [[[[$block findITerm $name] getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[dict exists $larger $master] && ![dict exists $resized [$driver getName]]} {
      $driver swapMaster [$db findMaster [dict get $larger $master]]
      dict set resized [$driver getName] 1
    }
  }
  puts "clock slew pass $pass: [dict size $resized] drivers resized"
  if {![dict size $resized]} break
  estimate_parasitics -placement
}
detailed_placement
report_clock_slew $reports/4_cts_clock_slew_slow.rpt clk_core 45

# port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc constraints/mrs_tile_func.sdc
estimate_parasitics -placement

# setup at SS, then hold at FF with the neighbours' 50 ps clock offset already in the budgets;
# the margin covers the 4 to 6 ps that a tile loses in flat timing of the stack
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/4_cts.odb
report_stage 4_cts
report_clock_figures $reports/4_cts_clock.rpt clk_core clk_core {s_scan_en n_scan_en}
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
