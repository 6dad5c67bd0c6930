source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tiles [column]
set core_clock [$block findNet clk_core]

# the tiles are clocked by the trunk alone, so the tree builder sees only the strip
foreach tile $tiles {
  [$tile findITerm clk_core] disconnect
}

# strip trees, on M4 and M5 (19 ohm/um, where the platform estimates 51)
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# the strip tree's root, which the trunk feeds later from the tap beside tile 1
set strip_roots {}
foreach iterm [$core_clock getITerms] {
  lappend strip_roots $iterm
}
foreach iterm $strip_roots {
  $iterm disconnect
}

# Trunk: a binary tree along the column with every node in a channel opening. Position k
# is the clock pin of tile k + 1, which lies on the channel below that tile (position 0 on
# the strip's top rows). Each node sits half a tile pitch below the middle of the leaves it
# serves, so every branch below the middle node spans 2, 2, 2 and 1 pitches, and only the
# last stub differs, by one pitch, between a pair of tiles. The middle node is fed from the
# strip through repeaters two pitches apart.
set trunk {
  root    strip_root  port
  rise_2  2           root
  rise_4  4           rise_2
  rise_6  6           rise_4
  middle  7           rise_6
  down_5  5           middle
  up_9    9           middle
  half_3  3           down_5
  half_11 11          up_9
  quarter_1  1        half_3
  quarter_5  5        half_3
  quarter_9  9        half_11
  quarter_13 13       half_11
}
for {set pair 0} {$pair < 8} {incr pair} {
  lappend trunk pair_[expr {2 * $pair}] [expr {2 * $pair}] quarter_[expr {4 * ($pair / 2) + 1}]
}
for {set index 0} {$index < 16} {incr index} {
  lappend trunk [format leaf_%02d [expr {$index + 1}]] $index pair_[expr {$index / 2 * 2}]
}
lappend trunk strip_tap strip_top pair_0

set trunk_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_box [[[lindex $tiles 0] findITerm clk_core] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

# A VSS strap of the M7 mesh runs right over the tiles' clock pins, and trunk wires beside
# it read up to 40% more capacitance than those a track or two away, so the trunk runs in
# the middle of the nearest gap between the M7 straps.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set trunk_x $clock_x
set nearest ""
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set center [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  if {$nearest eq "" || abs($center - $clock_x) < $nearest} {
    set nearest [expr {abs($center - $clock_x)}]
    set trunk_x $center
  }
}

# the rows of each channel opening, and the strip's top rows
proc opening_rows {position} {
  set tiles $::tiles
  if {$position in {strip_root strip_top} || $position == 0} {
    set top [[[lindex $tiles 0] getBBox] yMin]
    set bottom [expr {$top - 12 * $::row_height}]
  } else {
    set bottom [[[lindex $tiles [expr {$position - 1}]] getBBox] yMax]
    set top [[[lindex $tiles $position] getBBox] yMin]
  }
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] <= $::clock_x && [$box xMax] >= $::clock_x} {
      lappend rows [$box yMin]
    }
  }
  lsort -integer -decreasing $rows
}

# nodes, each on its own row of its opening, in the middle of the strap gap
set used [dict create]
set nodes [dict create]
foreach {name position driver} $trunk {
  set cell [expr {[string match leaf_* $name] ? $leaf_cell : $trunk_cell}]
  set inst [odb::dbInst_create $block [$db findMaster $cell] clk_trunk_$name]
  set key [expr {[string is integer $position] && $position > 0 ? $position : "strip"}]
  set rows [opening_rows $position]
  set slot [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
  dict set used $key [expr {$slot + 1}]
  set y [lindex $rows [expr {min(3 + 3 * $slot, [llength $rows] - 1)}]]
  set width [[$inst getMaster] getWidth]
  set x [expr {($trunk_x - $width / 2) / $site_width * $site_width}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  dict set nodes $name [list $inst $net $driver]
}
dict for {name node} $nodes {
  lassign $node inst net driver
  if {$driver eq "port"} {
    [$inst findITerm A] connect $core_clock
  } else {
    [$inst findITerm A] connect [lindex [dict get $nodes $driver] 1]
  }
}
for {set index 0} {$index < 16} {incr index} {
  set net [lindex [dict get $nodes [format leaf_%02d [expr {$index + 1}]]] 1]
  [[lindex $tiles $index] findITerm clk_core] connect $net
}

# The strip tree hangs below the tap through delay buffers, so that its registers are
# clocked with those of tile 1. Their mean must meet the mean of tile 1's registers, which
# follow its clock pin by the mean register latency in the tile's own final clock report.
# The view's clock tree paths were 20 to 55 ps short of the registers that flat timing of
# the stack found, and left the strip early. Both sides are compared midway between early
# and late arrival, as the report gives it.
proc tile_latency {report corner} {
  set text [read [set file [open $report]]]
  close $file
  if {![regexp -line "^$corner registers \\d+ .*latency_mean_ps (\[-0-9.\]+)" $text -> value]} {
    error "no $corner register latency in $report"
  }
  return $value
}
set tile_mean [tile_latency $::env(FLOW_TILE_CLOCK) slow]
puts "tile registers [format %.1f $tile_mean] ps after the tile's clock pin at slow ($::env(FLOW_TILE_CLOCK))"

proc mid_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times clk_core $corner]} {
    return ""
  }
  sta::time_sta_ui [dict get $times clk_core $corner]
}

# clock pins of the strip's registers on clk_core, once the clock reaches them
proc strip_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|mrs_tile)} [get_property $cell ref_name]]} continue
    if {[latest_arrival [get_full_name $pin] slow clk_core] ne ""} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
proc strip_mean {corner} {
  set total 0.0
  foreach pin $::strip_pins {
    set time [mid_arrival $pin $corner]
    if {$time eq ""} {
      error "no clock at $pin"
    }
    set total [expr {$total + $time}]
  }
  expr {$total / [llength $::strip_pins]}
}

set delay_cell BUFx4_ASAP7_75t_L
set pad_net [lindex [dict get $nodes strip_tap] 1]
foreach iterm $strip_roots {
  $iterm connect $pad_net
}
set_propagated_clock [all_clocks]
set pads 0
set last_error ""
while {1} {
  estimate_parasitics -placement
  if {$pads == 0} {
    set strip_pins [strip_clock_pins]
  }
  set target [expr {[mid_arrival u_tile_01/clk_core slow] + $tile_mean}]
  set mean [strip_mean slow]
  set error [expr {$target - $mean}]
  puts [format "strip delay buffers %d: strip registers %.1f ps, tile 1 registers %.1f ps at slow" $pads $mean $target]

  # the last buffer went past the target by more than it closed
  if {$last_error ne "" && abs($error) >= abs($last_error)} {
    incr pads -1
    set inst [$block findInst clk_strip_delay_$pads]
    set pad_net [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    foreach iterm $strip_roots {
      $iterm disconnect
      $iterm connect $pad_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    break
  }
  if {$error < 3 || $pads >= 12} {
    break
  }

  set last_error $error
  set inst [odb::dbInst_create $block [$db findMaster $delay_cell] clk_strip_delay_$pads]
  set location [[lindex [dict get $nodes strip_tap] 0] getLocation]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - ($pads + 1) * $row_height}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_strip_delayed_$pads]
  $net setSigType CLOCK
  [$inst findITerm A] connect $pad_net
  [$inst findITerm Y] connect $net
  foreach iterm $strip_roots {
    $iterm disconnect
    $iterm connect $net
  }
  set pad_net $net
  incr pads
}
puts "strip delay buffers: $pads"

# The tree builder's delay buffers overshoot on the strip's ungated branch, whose registers
# then come up to 45 ps after the gated ones. A branch later than the strip's mean by more
# than half a delay buffer loses its nearest delay buffer.
proc delay_ancestor {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    if {[dict exists $::ancestors $net]} {
      return [dict get $::ancestors $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clk_trunk_* [$driver getName]]} {
      dict set ::ancestors $net ""
      return ""
    }
    if {[string match delaybuf_* [$driver getName]]} {
      dict set ::ancestors $net $driver
      return $driver
    }
    set input [$driver findITerm A]
    if {$input == "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set trimmed 0
while {$trimmed < 20} {
  estimate_parasitics -placement
  set ::ancestors [dict create]
  set groups [dict create]
  set total 0.0
  foreach pin $strip_pins {
    set time [latest_arrival $pin slow clk_core]
    set total [expr {$total + $time}]
    set ancestor [delay_ancestor [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]]
    if {$ancestor ne ""} {
      dict lappend groups $ancestor $time
    }
  }
  set mean [expr {$total / [llength $strip_pins]}]
  set latest ""
  set lateness 0
  dict for {ancestor times} $groups {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$offset > $lateness} {
      set latest $ancestor
      set lateness $offset
    }
  }
  if {$latest eq "" || $lateness < 12} {
    break
  }
  puts [format "bypass %s, whose registers are %.1f ps after the strip's mean" [$latest getName] $lateness]
  bypass $latest
  incr trimmed
}

# the trunk is built and stays as it is, with three times the spacing on its long layers
create_ndr -name clock_trunk -spacing {M6 0.096 M7 0.096}
foreach net [$block getNets] {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver ne "" && [regexp {^clk_(trunk|strip_delay)_} [$driver getName]]} {
    $net setDoNotTouch 1
    if {[string match clk_trunk_* [$driver getName]] && ![string match clk_trunk_leaf_* [$driver getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}

# chains again, leaf net by leaf net; a buffer that served only a shift path goes with it
source flow/moorea_mrs/scan.tcl
set chained 0
foreach chain {4 5 6} {
  lassign [restitch_by_leaf $chain] length leaves
  puts "scan chain $chain: $length flops over $leaves clock leaf nets"
  incr chained $length
}
set flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
if {$chained != $flops} {
  error "the strip chains hold $chained of its $flops flops"
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$output != "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}

detailed_placement
global_connect

# port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints

# setup at the slow corner, then hold at the fast one, in the strip only
repair_timing -setup -repair_tns 100

# An input's reference register shares no clock path with its loads, so the derates of the
# whole insertion delay, about 50 ps at the fast corner, stand against every input's hold
# check. Each input buffer short of hold becomes a delay cell, and further delay cells follow
# it ahead of its fanout, which the repair below would pad load by load. The delay cells,
# which the platform bars for their small pins, are freed for this alone.
set delay_cell HB4xp67_ASAP7_75t_L
set delay_master [$db findMaster $delay_cell]
unset_dont_use [get_lib_cells */$delay_cell]
set padded 0
for {set round 0} {$round < 3} {incr round} {
  foreach inst [$block getInsts] {
    if {![string match input* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set last $inst
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match hold_input_* [[$iterm getInst] getName]]} {
        set last [$iterm getInst]
      }
    }
    set pin [get_pins [$last getName]/Y]
    if {[get_property $pin slack_min] > -10 || [get_property $pin slack_max] < 100} continue
    if {[[$inst getMaster] getName] ne $delay_cell} {
      $inst swapMaster $delay_master
    } else {
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $delay_cell \
        -buffer_name hold_input_[incr padded]
    }
  }
  estimate_parasitics -placement
}
puts "delay cells after the input buffers: $padded"

repair_timing -hold -hold_margin 4
set_dont_use [get_lib_cells */$delay_cell]
detailed_placement
# No optimize_mirroring here. After the tree and the repairs it mirrored 2015 or 2016 cells of the
# same placement from one run to the next, in this session or in a fresh one, so the stage did not repeat.
file delete $reports/check_placement_cts.rpt
check_placement -verbose -report_file_name $reports/check_placement_cts.rpt
global_connect

puts "tile-to-tile nets: [check_tile_nets], all straight with no top-level cell"

estimate_parasitics -placement
write_db $build/5_cts.odb
report_stage 5_cts
source flow/moorea_mrs/clock_report.tcl
