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

# A gate of the multiply-add stands beside its enable logic, up to 50 um from the middle of the
# registers that it clocks, and the wire from it to its tree then reached 55 ps of slew at SS. Each
# gate more than 20 um from the middle of its registers moves there; its enable comes from one flop
# and has the slack for the longer wire.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] x y
  if {hypot($middle_x - $x, $middle_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $middle_x $middle_y
    incr moved
  }
}
puts "clock gates moved to their registers: $moved"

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

# Leaf clusters of up to 30 registers within 25 um, each driven by a BUFx6f, which holds 20 fF to 45 ps
# at SS: 14 fF of clock pins and about 35 um of wire. The slew pass below takes the few larger clusters
# to a BUFx12f. The levels above are BUFx4f and BUFx6f. Only the port buffer is a BUFx12f. The tree builder's dummy loads, which balanced
# branches by adding capacitance, are left out: the port registers are balanced below instead.
clock_tree_synthesis -root_buf BUFx6f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 25 \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port registers must stay within a few ps of their mean, which the neighbours' port budgets
# count from. The constant chain's output registers come off its gate's shallow tree about 40 ps
# early, so the registers more than 12 ps before the mean at SS get a BUFx3 in front of them, one for
# each leaf net, for up to three passes.
set port_registers [port_registers {clk_core s_scan_en n_scan_en}]
set delays 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  dict for {pin arrival} $arrivals {
    if {$arrival < $mean - 12} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  puts [format "port register balance %d: mean %.1f ps at slow, %d early registers on %d nets" \
    $pass $mean [llength [concat {*}[dict values $early]]] [dict size $early]]
  if {![dict size $early]} break
  dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $pins] \
      -buffer_name clkdelay_$delays -net_name clkdelay_net_$delays
    incr delays
  }
  detailed_placement
  estimate_parasitics -placement
}

# drivers of clock nets with a sink above 45 ps at SS go up one size, which leaves room for the routed wires
set larger {
  BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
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

# An RVT scan flop draws about 7% less clock-pin power than the LVT one, and its clock-to-output
# at SS is some 26 ps longer and its setup time some 10 ps. Every flop with 40 ps of setup slack at
# its data input and at its output takes the RVT flavor; the slacks are read for all flops first,
# because timing updates after each swap.
set rvt_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
  set slack 1e9
  foreach pin {D QN} {
    set value [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {$value ne "INF"} {
      set slack [expr {min($slack, $value)}]
    }
  }
  if {$slack >= 40} {
    lappend rvt_flops $inst ${base}_ASAP7_75t_R
  }
}
foreach {inst master} $rvt_flops {
  $inst swapMaster [$db findMaster $master]
}
puts "flops taken to rvt: [expr {[llength $rvt_flops] / 2}]"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/4_cts.odb
report_stage 4_cts
report_clock_figures $reports/4_cts_clock.rpt clk_core clk_core {s_scan_en n_scan_en}
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
