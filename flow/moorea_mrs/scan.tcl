# the clock port behind a flop, through its clock gate
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

# A first synchronizer stage may feed only its second stage, so each second stage is
# stitched right after its first stage, in the first stage's chain. The second stage is
# found through the reset gate ahead of its D pin.
proc second_stage {inst} {
  if {![regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]} {
    return ""
  }
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $load
        }
        if {[$iterm isInputSignal] && ![string match SDFH* $master] && ![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "no second stage for [$inst getName]"
}

proc pair_stages {flops} {
  set seconds {}
  foreach inst $flops {
    set second [second_stage $inst]
    if {$second ne ""} {
      dict set seconds $inst $second
    }
  }
  set later [dict values $seconds]
  set chain {}
  foreach inst $flops {
    if {$inst in $later} continue
    lappend chain $inst
    if {[dict exists $seconds $inst]} {
      lappend chain [dict get $seconds $inst]
    }
  }
  return $chain
}

# SI of each flop takes QN of the one before; the output port loses its tie cell
proc stitch_ordered {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    [$block findBTerm $scan_in] connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $port disconnect
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $port connect $net
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    error "chain to $scan_out ends on a first synchronizer stage"
  }
}

# strip chains: 4 and 5 on clk_core, split at the median row, 6 on pclk
proc stitch_strip_chains {} {
  set block [ord::get_db_block]
  set core_clock_net [[$block findBTerm clk_core] getNet]
  set apb_clock_net [[$block findBTerm pclk] getNet]

  set domains [dict create core {} apb {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source $inst]
    if {$source == $core_clock_net} {
      dict lappend domains core $inst
    } elseif {$source == $apb_clock_net} {
      dict lappend domains apb $inst
    } else {
      error "[$inst getName] is clocked by neither clk_core nor pclk"
    }
  }

  set core_flops [order_chain [dict get $domains core]]
  set half [expr {[llength $core_flops] / 2}]
  set chains [list \
    4 [lrange $core_flops 0 [expr {$half - 1}]] \
    5 [lrange $core_flops $half end] \
    6 [order_chain [dict get $domains apb]]]

  # second stages move to their first stage's chain
  set moved {}
  foreach {chain flops} $chains {
    foreach inst $flops {
      set second [second_stage $inst]
      if {$second ne ""} {
        lappend moved $second
      }
    }
  }
  set stitched {}
  foreach {chain flops} $chains {
    set kept {}
    foreach inst $flops {
      if {$inst ni $moved} {
        lappend kept $inst
      }
    }
    set ordered [pair_stages $kept]
    stitch_ordered $ordered "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "scan chain $chain: [llength $ordered] flops"
    lappend stitched $chain [llength $ordered]
  }
  return $stitched
}

# Once the tree is built, each chain is stitched again with the flops of one clock leaf net
# next to each other, in the order in which the chain first reaches that net, so that a
# shift path crosses between leaf nets only where the chain moves on to another one.
proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set seen [dict create]
  while {1} {
    set next ""
    for {set depth 0} {$depth < 4 && $next eq ""} {incr depth} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        set buffer ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq ""} break
        set net [[$buffer findITerm Y] getNet]
      }
    }
    if {$next eq "" || [dict exists $seen $next]} break
    dict set seen $next 1
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

proc restitch_by_leaf {chain} {
  set block [ord::get_db_block]
  set flops [chain_members $chain]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]

  # the load that carries the chain on to its output port
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set exit ""
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output != "NULL" && [$output getNet] == $port_net} {
        set exit $iterm
      }
    }
  }
  if {$exit eq ""} {
    error "no output buffer at the end of chain $chain"
  }

  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set ordered {}
  dict for {net members} $groups {
    lappend ordered {*}$members
  }
  set ordered [pair_stages $ordered]

  set net $head
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $exit disconnect
  $exit connect $net
  if {[string match *stage1* [[lindex $ordered end] getName]]} {
    error "chain $chain ends on a first synchronizer stage"
  }
  return [list [llength $ordered] [dict size $groups]]
}
