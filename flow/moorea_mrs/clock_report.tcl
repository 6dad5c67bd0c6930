# clock figures of the column and the strip, at both corners
# registers on the port paths, found through the logic from each port; the clocks, the
# resets and the scan enable, which sign-off holds constant, start no port path
proc is_register {inst} {
  string match SDFH* [[$inst getMaster] getName]
}
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port [$block getBTerms] {
    if {[$port getName] in {clk_core pclk rst_n presetn scan_en} || [$port getNet] == "NULL"} continue
    set nets [list [$port getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[$port getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            if {[is_register $inst]} {
              dict set found [$inst getName] 1
              continue
            }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                lappend next [$output getNet]
              }
            }
          } elseif {[$port getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            if {[is_register $inst]} {
              dict set found [$inst getName] 1
              continue
            }
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] != "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  dict keys $found
}

set port_registers [dict create clk_core {} pclk {}]
foreach name [port_registers] {
  foreach clock {clk_core pclk} {
    if {[latest_arrival $name/CLK slow $clock] ne ""} {
      dict lappend port_registers $clock $name/CLK
    }
  }
}

set report [open $reports/clock.txt w]
foreach corner {slow fast} {
  set arrivals [lmap tile [column] {latest_arrival [$tile getName]/clk_core $corner}]
  set neighbour 0
  foreach low [lrange $arrivals 0 end-1] high [lrange $arrivals 1 end] {
    set neighbour [expr {max($neighbour, abs($high - $low))}]
  }
  set sorted [lsort -real $arrivals]
  puts $report [format "%s: tile clock pins %.1f to %.1f ps, stack skew %.1f ps, neighbour skew %.1f ps" $corner \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $neighbour]
  puts $report "  [join [lmap time $arrivals {format %.1f $time}] { }]"
  foreach clock {clk_core pclk} {
    set times [lmap pin [dict get $port_registers $clock] {latest_arrival $pin $corner $clock}]
    if {[llength $times] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
    puts $report [format "  %s: %d port registers, mean %.1f ps, farthest %.1f ps from the mean" $clock \
      [llength $times] $mean $spread]
  }
  set times [lmap pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
    latest_arrival [get_full_name $pin] $corner clk_core
  }]
  set times [lsearch -all -inline -not -exact $times {}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "  clk_core: %d strip registers %.1f to %.1f ps, mean %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# worst slew at the clock pins, at the slow corner
set worst 0
set worst_pin ""
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] \
    [get_pins -of_objects [get_cells -filter "ref_name == mrs_tile" *] -filter "name == clk_core"]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "worst clock pin slew %.1f ps at %s" $worst $worst_pin]
close $report
puts [read -nonewline [set file [open $reports/clock.txt]]]
close $file
