read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc figure {name value} {
  puts [format "%-24s %s" $name $value]
}

proc miss {check text} {
  puts "FAIL $check: $text"
  incr ::misses
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100 * $cell_area / $core_area}]
set aspect [expr {$die_width / $die_height}]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
figure aspect_ratio [format "%.2f" $aspect]
figure utilization_pct [format "%.1f" $utilization]

# placed at 60%; repair and port buffers may add up to ten points
if {$utilization < 55 || $utilization > 70} {
  miss utilization "[format %.1f $utilization]% lies outside 55% to 70%"
}
if {$aspect < 2.85 || $aspect > 3.15} {
  miss outline "width:height is [format %.2f $aspect], not 3:1 within 5%"
}

# keep-outs, halos and macros
set halos 0
set macros 0
set turned 0
foreach inst [$block getInsts] {
  if {[$inst getHalo] ne "NULL"} {
    incr halos
  }
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ne "R0"} {
      miss orientation "[$inst getName] is [$inst getOrient], not R0"
      incr turned
    }
  }
}
figure blockages [llength [$block getBlockages]]
figure halos $halos
figure macros $macros
figure macros_not_r0 $turned
if {[llength [$block getBlockages]] || $halos} {
  miss keepouts "the tile plans no placement blockage or halo"
}

# pins: south edge s_, north edge n_, partners at the same x, all on M5
set sides {}
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      if {[[$box getTechLayer] getName] ne "M5"} {
        miss pins "$name has a shape on [[$box getTechLayer] getName], not M5"
        incr wrong_layer
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength $boxes] != 1} {
    miss pins "$name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  dict set sides $name [list $side $x]
}
set opposite 0
dict for {name place} $sides {
  lassign $place side x
  if {[string match s_* $name] || $name eq "clk_core"} {
    if {$side ne "south"} {
      miss pins "$name lies on the $side edge, not the south edge"
    }
  } elseif {[string match n_* $name]} {
    if {$side ne "north"} {
      miss pins "$name lies on the $side edge, not the north edge"
    }
  } else {
    miss pins "$name has no edge prefix"
  }
  if {![string match s_* $name]} continue
  set partner [regsub {^s_} [regsub {^s_scan_in} $name n_scan_out] n_]
  if {![dict exists $sides $partner]} {
    miss pins "$name has no partner $partner"
    continue
  }
  set offset [expr {([lindex [dict get $sides $partner] 1] - $x) / double($dbu)}]
  if {$offset != 0} {
    miss pins "$partner [format %+.3f $offset] um from $name, not opposite"
  } else {
    incr opposite
  }
}
figure signal_pins [dict size $sides]
figure pairs_opposite $opposite
figure pins_not_m5 $wrong_layer

# scan: every flop a scan flop on one of four chains, entered south and left north
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set plain 0
dict for {name inst} $flops {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    incr plain
  }
}
figure flops [dict size $flops]
figure flops_not_scan $plain
if {$plain} {
  miss scan "$plain flops have no scan input"
}

# scan enables: every scan flop and clock gate is driven from s_scan_en, through buffers at most
proc driven_from {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}
set enables 0
set loose 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  incr enables
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![driven_from $net s_scan_en]} {
    incr loose
  }
}
figure scan_enables $enables
figure scan_enables_loose $loose
if {$loose} {
  miss scan "$loose scan enables are not driven from s_scan_en"
}

# the scan input pins reached from a net, through buffers and inverters that repair added
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

# the output ports reached the same way
proc port_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chained {}
for {set chain 0} {$chain < 4} {incr chain} {
  set scan_in "s_scan_in\[$chain\]"
  set scan_out "n_scan_out\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss scan "$scan_in is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      set ended [expr {$scan_out in [port_loads $net]}]
      break
    }
    if {[llength $next] > 1} {
      miss scan "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} {
      miss scan "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  figure "chain_${chain}_flops" $length
  if {!$ended} {
    miss scan "chain $chain does not end at $scan_out"
  }
}
set unchained [expr {[dict size $flops] - [dict size $chained]}]
figure flops_off_chains $unchained
if {$unchained} {
  miss scan "$unchained flops are on no chain"
}

# routing layers: M5 at most, in the settings and in the drawn shapes
set top_routing [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
figure top_routing_layer $top_routing
if {[$block getMaxRoutingLayer] > 5} {
  miss layers "the routing layers reach $top_routing"
}
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 5} {
        incr high
      }
    }
  }
}
figure shapes_above_m5 $high
if {$high} {
  miss layers "$high supply shapes lie above M5"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
