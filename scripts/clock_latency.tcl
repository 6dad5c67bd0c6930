# The clock insertion table of the integration manual (section Clocks), at one corner a session: the stack
# flat, as in flat_timing.tcl, with the functional constraints, propagated clocks and no derate. Each register's
# latency is the midpoint of its early and late arrival at the active edge, as sign-off's clock_arrival
# procedures measure it, so the strip's figures are those from which sign-off's clocks check takes the mean of
# the port registers. Every figure counts from the clock's edge at the input of the driving cell that the
# constraints put in front of every input, as in sign-off's path reports.
suppress_msg 1111 1212

set corner $::env(SCRIPTS_CORNER)
set output $::env(SCRIPTS_OUTPUT)

proc fail {text} {
  puts "MISS clock_latency_$::corner: $text"
  exit 1
}

foreach lib $::env(SCRIPTS_LIBERTY) {
  read_liberty $lib
}
foreach netlist [list $::env(SCRIPTS_TILE_NETLIST) $::env(SCRIPTS_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    fail "$netlist does not exist"
  }
  read_verilog $netlist
}
link_design moorea_mrs
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mrs_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] mrs_tile instances, not 16"
}

proc read_parasitics {file args} {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
  set divider [lindex [exec grep -m 1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $::env(SCRIPTS_TOP_SPEF)
foreach tile $tiles {
  read_parasitics $::env(SCRIPTS_TILE_SPEF) -path $tile
}

set ::clock_tree_built 1
read_sdc $::env(SCRIPTS_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# {clock {pin {corner seconds}}} of every register, from sign-off's clock_arrival procedures, which the constraints source
set latencies [::clock_arrival::latencies]
proc stats {values} {
  if {![llength $values]} {
    fail "an empty group of registers"
  }
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
proc group {clock filter} {
  set values {}
  if {![dict exists $::latencies $clock]} {
    fail "$clock reaches no register"
  }
  dict for {pin corners} [dict get $::latencies $clock] {
    set name [get_full_name $pin]
    set in_tile [regexp {^u_tile_\d+/} $name]
    if {($filter eq "tile" && !$in_tile) || ($filter eq "strip" && $in_tile)} continue
    if {[dict size $corners] != 1} {
      fail "$name has [dict size $corners] corners, not one"
    }
    lappend values [lindex [dict values $corners] 0]
  }
  return $values
}

# the input of each tile's clock_root buffer
proc rise_at {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    fail "no pin $pin_name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $found]} {
    fail "no rising clock arrival at $pin_name"
  }
  lindex [dict values [lindex [dict values $found] 0]] 0
}
set roots [lmap tile $tiles {rise_at $tile/clock_root/A}]
lassign [stats $roots] root_min - root_max
set strip [group clk_core strip]
set tile [group clk_core tile]
set all [concat $strip $tile]
lassign [stats $all] all_min - all_max
set pclk [group pclk all]

file mkdir [file dirname $output]
set report [open $output w]
puts $report "corner $corner"
puts $report "tile_clock_roots_ps [ps $root_min] [ps $root_max]"
puts $report "strip_registers_ps [lmap value [stats $strip] {ps $value}] count [llength $strip]"
puts $report "tile_registers_ps [lmap value [stats $tile] {ps $value}] count [llength $tile]"
puts $report "clk_core_spread_ps [ps [expr {$all_max - $all_min}]] over [llength $all] registers"
puts $report "pclk_registers_ps [lmap value [stats $pclk] {ps $value}] count [llength $pclk]"
close $report
puts [exec cat $output]
