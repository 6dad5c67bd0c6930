set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl
source flow/moorea_mrs/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# the released design as the stage found it
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# an escaped Verilog name keeps its brackets escaped in the database
proc db_name {name} {
  if {[string index $name 0] ne "\\"} {
    return $name
  }
  string map {[ \\[ ] \\]} [string range $name 1 end]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets whose pins the stage changes, routed again at the end
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# leaves of the copied cones in the released database
set leaf_net [dict create]
foreach {plan_net leaf} $plan_leaves {
  lassign $leaf kind name
  switch $kind {
    register {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: register $name of the plan is not in the database"
      }
      set net [[$inst findITerm QN] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lsearch -all -inline -not [$net getITerms] {}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    net {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "eco: logic net $name of the released netlist is not in the database"
      }
    }
    default {
      error "eco: leaf $leaf has no place in the database"
    }
  }
  dict set leaf_net $plan_net $net
}

# cells of the plan, registers as their scan twins
set new_insts {}
set inst_of [dict create]
set net_of [dict create]
set counter 0
proc plan_net {name} {
  if {[dict exists $::leaf_net $name]} {
    return [dict get $::leaf_net $name]
  }
  if {![dict exists $::net_of $name]} {
    set net [odb::dbNet_create $::block "eco_net_[incr ::counter]"]
    dict set ::net_of $name $net
  }
  return [dict get $::net_of $name]
}

# new cells wait at the strip's centre until they are placed
set core [$block getCoreArea]
proc park {inst} {
  $inst setLocation [expr {([$::core xMin] + [$::core xMax]) / 2}] [expr {[$::core yMin] + 10 * 270}]
  $inst setPlacementStatus PLACED
}

set registers [dict create]
foreach {name kind master pins} $plan_cells {
  if {$kind eq "register"} {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}] [db_name $name]]
    dict set registers $inst [dict get $pins CLK]
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[string trim $name {\\_ }]"]
  }
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  park $inst
  lappend new_insts $inst
  dict set inst_of $name $inst
  dict for {pin net_name} $pins {
    if {$pin eq "CLK"} continue
    set net [plan_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
puts "eco: [llength $new_insts] cells of the plan, [dict size $registers] of them registers"

# changed cones: each target takes the copied cone in place of its released one
set released_drivers {}
foreach {target plan_net_name} $plan_targets {
  lassign $target kind name
  set net [plan_net $plan_net_name]
  switch $kind {
    register {
      set inst [$block findInst [db_name $name]]
      if {$inst in $new_insts} continue
      set pin [$inst findITerm D]
    }
    output {
      # the port keeps its output buffer, whose input moves to the new cone
      set port_net [[$block findBTerm $name] getNet]
      set pin ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set pin [[$iterm getInst] findITerm A]
        }
      }
      if {$pin eq ""} {
        error "eco: output $name has no port buffer"
      }
    }
    default {
      error "eco: target $target has no place in the database"
    }
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  touch $old
  touch $net
  lappend released_drivers [$old getName]
}

# the released logic that no longer drives anything, back to registers, ports and tiles
set removed {}
set pending $released_drivers
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} continue
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        $iterm disconnect
        lappend pending [$input getName]
        touch $input
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] released cells removed"

# places by the data flow: each new cell at the mean of its nets' centres, the released cells held
set strip_top [expr {[[[lindex [column] 0] getBBox] yMin] - [ord::microns_to_dbu 1.5]}]
set position [dict create]
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc net_center {net skip} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    if {[dict exists $::position $inst]} {
      lassign [dict get $::position $inst] x y
    } else {
      lassign [center $inst] x y
    }
    incr xs $x
    incr ys $y
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    incr xs [$box xMin]
    incr ys [$box yMin]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$xs / $count}] [expr {$ys / $count}]
}

# The registered copy of out_valid and the busy register, with their input logic, go where their data
# lead. Every other new cell stands beside the APB slave, west of its easternmost register, so that
# one strobe wire crosses the strip and not the count.
set free [dict create]
foreach inst $new_insts {
  if {[string match u_core_status.result_strobe* [$inst getName]] || [string match core_busy* [$inst getName]]} {
    set cone [list $inst]
    while {[llength $cone]} {
      set cell [lindex $cone 0]
      set cone [lrange $cone 1 end]
      dict set free $cell 1
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && $source in $new_insts && ![dict exists $free $source]
              && ![string match SDF* [[$source getMaster] getName]]} {
            lappend cone $source
          }
        }
      }
    }
  }
}
set apb_east 0
foreach inst [$block getInsts] {
  if {[string match u_apb_slave.* [$inst getName]] && [dict exists $start_insts [$inst getName]]} {
    set apb_east [expr {max($apb_east, [[$inst getBBox] xMax])}]
  }
}
puts "eco: [dict size $free] cells placed freely, the others west of [um $apb_east] um"

foreach inst $new_insts {
  dict set position $inst [list [expr {[$core xMin] + $apb_east / 2}] [expr {$strip_top / 2}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach net [signal_nets $inst] {
      set point [net_center $net $inst]
      if {$point eq ""} continue
      incr xs [lindex $point 0]
      incr ys [lindex $point 1]
      incr count
    }
    if {$count} {
      set east [expr {[dict exists $free $inst] ? [$core xMax] - 2000 : $apb_east}]
      set x [expr {max([$core xMin], min($east, $xs / $count))}]
      set y [expr {max([$core yMin], min($strip_top - 1000, $ys / $count))}]
      dict set position $inst [list $x $y]
    }
  }
}

# clock leaves: a new register joins the nearest leaf of its clock with room, else a new leaf
# buffer beside it, driven from the parent of the nearest released leaf
set leaf_limit 14
set leaf_reach [ord::microns_to_dbu 12]
set leaves [dict create pclk {} clk_core {}]
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clknet_3_\d+__leaf_pclk$} $name]} {
    set domain pclk
  } elseif {[regexp {^clknet_3_\d+__leaf_clk_core_regs$} $name]} {
    set domain clk_core
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict lappend leaves $domain [list $net $driver]
}
set leaf_load [dict create]
set leaf_added [dict create]
set branch [dict create]
set branch_buffers {}
dict for {domain list} $leaves {
  foreach leaf $list {
    lassign $leaf net driver
    dict set leaf_load $net [expr {[llength [$net getITerms]] - 1}]
  }
}
set leaf_buffers {}
set leaf_count 0
foreach {inst domain} [lsort -stride 2 -index 0 -command {apply {{a b} {
  expr {[lindex [dict get $::position $a] 0] - [lindex [dict get $::position $b] 0]}}}} $registers] {
  lassign [dict get $position $inst] x y
  set best ""
  set best_distance ""
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf net driver
    if {[dict get $leaf_load $net] >= $leaf_limit} continue
    if {[dict exists $position $driver]} {
      lassign [dict get $position $driver] dx dy
    } else {
      lassign [center $driver] dx dy
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $leaf_reach && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # parent of the nearest released leaf of this clock
    set nearest ""
    foreach leaf [dict get $leaves $domain] {
      lassign $leaf net driver
      if {![dict exists $start_insts [$driver getName]]} continue
      lassign [center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
    # The new leaves hang on a copy of that parent beside it, driven from the parent's own input, so that
    # the released leaves keep the load and the latency that they were built with.
    set released_parent [[[$nearest findITerm A] getNet] getITerms]
    foreach iterm $released_parent {
      if {[$iterm isOutputSignal]} {
        set released_parent [$iterm getInst]
        break
      }
    }
    if {![dict exists $branch $released_parent]} {
      # A root buffer's input is the clock port, whose driver would then carry two roots and delay every
      # register of the clock, so a branch beside the root hangs on the root's output instead.
      set source [[$released_parent findITerm A] getNet]
      if {[llength [$source getBTerms]]} {
        set source [[$released_parent findITerm Y] getNet]
      }
      set copy [odb::dbInst_create $block [$released_parent getMaster] "clkbuf_eco_branch_[dict size $branch]_$domain"]
      park $copy
      set copy_net [odb::dbNet_create $block "clknet_eco_branch_[dict size $branch]_$domain"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $copy_net
      touch $source
      lappend new_insts $copy
      lappend branch_buffers $copy
      dict set position $copy [center $released_parent]
      dict set branch $released_parent $copy_net
    }
    set parent [dict get $branch $released_parent]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_eco_[incr leaf_count]_$domain"]
    set best [odb::dbNet_create $block "clknet_eco_[incr leaf_count]_$domain"]
    $best setSigType CLOCK
    park $buffer
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $best
    touch $parent
    lappend new_insts $buffer
    lappend leaf_buffers $buffer
    dict set position $buffer [list $x $y]
    dict lappend leaves $domain [list $best $buffer]
    dict set leaf_load $best 0
  }
  [$inst findITerm CLK] connect $best
  touch $best
  dict incr leaf_load $best
  dict incr leaf_added $best
}
foreach buffer $leaf_buffers {
  set net [[$buffer findITerm Y] getNet]
  set sinks [lsearch -all -inline -not [$net getITerms] [$buffer findITerm Y]]
  set xs 0
  set ys 0
  foreach iterm $sinks {
    lassign [dict get $position [$iterm getInst]] x y
    incr xs $x
    incr ys $y
  }
  dict set position $buffer [list [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]]
  puts "eco: new leaf [$net getName] with [llength $sinks] registers"
}
foreach copy $branch_buffers {
  set net [[$copy findITerm Y] getNet]
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [dict get $position [$iterm getInst]] x y
    incr xs $x
    incr ys $y
    incr count
  }
  dict set position $copy [list [expr {$xs / $count}] [expr {$ys / $count}]]
  puts "eco: new branch [$net getName] with $count leaves"
}
dict for {net count} $leaf_added {
  puts "eco: leaf [$net getName] takes $count new registers, [dict get $leaf_load $net] in all"
}

# Loads far from a released driver take a buffer beside it, so that the released net keeps
# about the load it was timed with.
set tap_reach [ord::microns_to_dbu 10]
set taps 0
dict for {plan_net net} $leaf_net {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [$box xMin] [$box yMin]]
  }
  lassign $driver dx dy
  set far 0
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $position $inst]} continue
    lappend loads $iterm
    lassign [dict get $position $inst] x y
    if {abs($x - $dx) + abs($y - $dy) > $tap_reach} {
      set far 1
    }
  }
  if {!$far} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_tap_[incr taps]"]
  set output [odb::dbNet_create $block "eco_net_[incr counter]"]
  park $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_insts $buffer
  dict set position $buffer [list [expr {max([$core xMin], $dx)}] [expr {min($strip_top - 1000, $dy)}]]
}
puts "eco: $taps tap buffers beside released drivers"

# scan: each new register joins a strip chain of its clock, next to the nearest chain flop
proc place_of {inst} {
  if {[dict exists $::position $inst]} {
    return [dict get $::position $inst]
  }
  center $inst
}
set chain_members [dict create]
foreach chain {4 5 6} {
  dict set chain_members $chain [chain_members $chain]
}
set joining [dict create]
foreach {inst domain} $registers {
  if {$domain eq "pclk"} {
    set chains {6}
  } else {
    set chains {4 5}
  }
  lassign [place_of $inst] x y
  set best ""
  foreach chain $chains {
    foreach member [dict get $chain_members $chain] {
      lassign [center $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
  }
  dict lappend joining $best $inst
}
dict for {chain flops} $joining {
  # by clock leaf, then west to east, each second stage after its first
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [[[$inst findITerm CLK] getNet] getName] [lindex [place_of $inst] 0] $inst]
  }
  set ordered [pair_stages [lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]]
  lassign [place_of [lindex $ordered 0]] x y

  # the chain flop ahead of the new ones: near them, neither the last nor a first stage
  set members [dict get $chain_members $chain]
  set after ""
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set member [lindex $members $index]
    if {[string match *stage1* [$member getName]]} continue
    lassign [center $member] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$after eq "" || $distance < $after_distance} {
      set after $index
      set after_distance $distance
    }
  }
  # The new flops take the chain and the scan enable through buffers of their own, so that the repair can
  # work on new nets alone: one in front of the first new flop, one after the last and one for SE.
  set member [lindex $members $after]
  set next [lindex $members [expr {$after + 1}]]
  set next_si [$next findITerm SI]
  set buffers {}
  foreach {role from} [list enable [[$member findITerm SE] getNet] in [$next_si getNet]] {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_scan_${role}_$chain"]
    park $buffer
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect [odb::dbNet_create $block "eco_net_[incr counter]"]
    touch $from
    lappend new_insts $buffer
    dict set position $buffer [place_of [lindex $ordered 0]]
    dict set buffers $role $buffer
  }
  set enable [[[dict get $buffers enable] findITerm Y] getNet]
  set net [[[dict get $buffers in] findITerm Y] getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    set net [[$inst findITerm QN] getNet]
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_scan_out_$chain"]
  park $buffer
  [$buffer findITerm A] connect $net
  $next_si disconnect
  [$buffer findITerm Y] connect [odb::dbNet_create $block "eco_net_[incr counter]"]
  $next_si connect [[$buffer findITerm Y] getNet]
  lappend new_insts $buffer
  dict set position $buffer [center $next]
  puts "eco: chain $chain takes [llength $ordered] registers after [$member getName]"
}

# fill leaves the strip and comes back wherever no new cell stands
set strip_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  if {[[$inst getBBox] yMax] > $strip_top} continue
  lappend strip_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $strip_fill] fill cells out of the strip"

proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalize
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# repair on the new cells and nets alone
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
read_constraints
estimate_parasitics -global_routing
report_stage eco_placed

# The release flow repairs setup to 30 ps of margin. On the ECO's first layout the count's increment read
# +36 ps on the global-route parasitics and -14.6 ps extracted, since its wires run through the densest part
# of the strip, so the new cells take 80 ps.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 80 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 8 -skip_gate_cloning -skip_buffer_removal
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    lappend new_insts $inst
  }
}
legalize
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage eco_repaired

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# fill back
set rows [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $strip_fill {
  lassign $entry name master location orient
  set master [$db findMaster $master]
  lassign $location x y
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
puts "eco: [expr {[llength $strip_fill] - $restored}] fill cells stay out, where new cells stand"

# The placer's grid does not see the restored fill, so the gaps beside new cells are filled by the final
# stage, in a session of its own.
global_connect

# what the stage changed
set report [open $reports/eco.txt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    incr added
  }
}
puts $report "cells added, fill aside: $added"
puts $report "cells removed, fill aside: [llength $removed]"
foreach entry $removed {
  puts $report "  removed $entry"
}
close $report

write_db $build/5_eco_place.odb
