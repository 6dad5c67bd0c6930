# worst and total negative slack of one corner, in ps
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  return [list [format %.1f $worst] [format %.1f $total]]
}

# stage figures: setup at the slow corner, hold at the fast one, area and cells
proc report_stage {stage} {
  set file $::reports/$stage.rpt
  lassign [corner_slack slow max] setup_worst setup_total
  lassign [corner_slack fast min] hold_worst hold_total
  set flavors {L 0 R 0 SL 0}
  set cell_area 0.0
  set hold_area 0.0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} continue
    if {[$master getType] ne "CORE"} continue
    dict incr flavors $flavor
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_buffers
    }
  }
  set counted [expr {max(1, [dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL])}]
  sta::redirect_file_begin $file
  puts "stage $stage"
  puts "cells [llength [get_cells *]]"
  puts "lvt_cells [dict get $flavors L]"
  puts "rvt_cells [dict get $flavors R]"
  puts "slvt_cells [dict get $flavors SL]"
  puts [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavors SL] / $counted}]]
  puts "hold_buffers $hold_buffers"
  puts [format "hold_buffer_area_pct %.2f" [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 0}]]
  report_design_area
  puts "setup_ws_slow_ps $setup_worst"
  puts "setup_tns_slow_ps $setup_total"
  puts "hold_ws_fast_ps $hold_worst"
  puts "hold_tns_fast_ps $hold_total"
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  puts "$stage: setup $setup_worst ps (tns $setup_total) at slow, hold $hold_worst ps (tns $hold_total) at fast"
}

# pins on the clock network of a port, through buffers, inverters and clock gates
proc clock_network_pins {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# flops at the far end of every timed port path
proc port_registers {skip_ports} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $skip_ports} {
      lappend ports $port
    }
  }
  set registers {}
  foreach end [find_timing_paths -from $ports -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  foreach end [find_timing_paths -to $ports -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1000] {
    set start [get_property $end startpoint]
    if {[get_cells -quiet -of_objects $start] ne ""} {
      dict set registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  return $registers
}

# clock slew, register latency and the port registers' offset from the mean, for each corner loaded
proc report_clock_figures {file clock port skip_ports} {
  set port_registers [port_registers [concat $port $skip_ports]]
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set stream [open $file w]
  foreach corner [dict keys [lindex [dict values $latencies] 0]] {
    set values {}
    set at_ports {}
    dict for {pin corners} $latencies {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend values $time
      set cell [get_full_name [$pin instance]]
      if {[dict exists $port_registers $cell]} {
        lappend at_ports [list $time $cell]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set at_ports [lsort -real -index 0 $at_ports]
    puts $stream [format "%s registers %d latency_min_ps %.1f latency_max_ps %.1f latency_mean_ps %.1f" \
      $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    lassign [lindex $at_ports 0] early early_cell
    lassign [lindex $at_ports end] late late_cell
    puts $stream [format "%s port_registers %d offset_min_ps %.1f (%s) offset_max_ps %.1f (%s)" \
      $corner [llength $at_ports] [expr {$early - $mean}] $early_cell [expr {$late - $mean}] $late_cell]
  }
  close $stream
}

# worst clock pin slew of the session's corner, with the pins over a limit
proc report_clock_slew {file port limit_ps} {
  set worst 0
  set worst_pin ""
  set over {}
  foreach name [clock_network_pins $port] {
    set slew [expr {[get_property [get_pins $name] slew_max] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit_ps} {
      lappend over [format "%s %.1f" $name $slew]
    }
  }
  set stream [open $file w]
  puts $stream [format "clock_pins %d slew_max_ps %.1f (%s) over_%g_ps %d" \
    [llength [clock_network_pins $port]] $worst $worst_pin $limit_ps [llength $over]]
  foreach line $over {
    puts $stream $line
  }
  close $stream
}
