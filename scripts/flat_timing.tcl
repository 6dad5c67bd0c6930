suppress_msg 1111 1212

set corner $::env(SCRIPTS_CORNER)
set output $::env(SCRIPTS_OUTPUT)
file mkdir $output
set misses {}
if {[info exists ::env(SCRIPTS_ARRIVALS)] && $::env(SCRIPTS_ARRIVALS) ne ""} {
  file delete $::env(SCRIPTS_ARRIVALS)
}

proc miss {text} {
  lappend ::misses $text
}

# one corner a session
foreach lib $::env(SCRIPTS_LIBERTY) {
  read_liberty $lib
}

# the stack, flat: the top's netlist with every tile instance linked to the tile's netlist
foreach netlist [list $::env(SCRIPTS_TILE_NETLIST) $::env(SCRIPTS_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "MISS flat_timing_$corner: $netlist does not exist"
    exit 1
  }
  read_verilog $netlist
}
link_design moorea_mrs
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mrs_tile" *] {get_full_name $cell}]]
puts "figure flat_timing_${corner}_tiles [llength $tiles]"
if {[llength $tiles] != 16} {
  puts "MISS flat_timing_$corner: [llength $tiles] mrs_tile instances, not 16"
  exit 1
}

# A flat layout's SPEF may use | as its divider, because a slash is part of its names, so each file is
# read with its own divider.
proc read_parasitics {file args} {
  if {![file exists $file]} {
    puts "MISS flat_timing_$::corner: $file does not exist"
    exit 1
  }
  set divider [lindex [exec grep -m 1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# parasitics of each level, the tile's once for every instance
set parasitics {}
if {$::env(SCRIPTS_TOP_SPEF) ne ""} {
  read_parasitics $::env(SCRIPTS_TOP_SPEF)
  lappend parasitics "top [file tail $::env(SCRIPTS_TOP_SPEF)]"
} else {
  miss "the top has no parasitics"
}
if {$::env(SCRIPTS_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_parasitics $::env(SCRIPTS_TILE_SPEF) -path $tile
  }
  lappend parasitics "tiles [file tail $::env(SCRIPTS_TILE_SPEF)]"
} else {
  miss "the tiles have no parasitics"
}
puts "note parasitics: [join $parasitics {, }]"

# the top's constraints with the trees built, and 5% on-chip variation on cells and nets
set ::clock_tree_built 1
read_sdc $::env(SCRIPTS_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers without parasitics, of which those with no load (dummy clock loads, unused inputs) do not count
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

report_parasitic_annotation -report_unannotated > $output/annotation.txt
set annotation [open $output/annotation.txt]
set listing ""
set unannotated {}
set partial 0
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count part]} {
    set listing [expr {$part eq "" ? "drivers" : "partial"}]
    if {$part ne ""} {
      set partial $count
    }
    continue
  }
  if {$listing eq "drivers" && [string trim $line] ne "" && [loaded [string trim $line]]} {
    lappend unannotated [string trim $line]
  }
}
close $annotation
puts "figure flat_timing_${corner}_unannotated_drivers [llength $unannotated]"
puts "note $partial drivers with some loads unannotated, listed in $output/annotation.txt"
if {[llength $unannotated] && [llength $parasitics] == 2} {
  miss "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# the worst path of each side through a set of channel pins
proc worst {pins side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# each channel north and south, and the nets between the strip and tile 1
set groups {}
set strip [lindex $tiles 0]
lappend groups [list "strip to $strip" [get_pins $strip/s_* -filter "direction == input && name !~ s_scan_en"]]
lappend groups [list "$strip to strip" [get_pins $strip/s_* -filter "direction == output"]]
foreach south [lrange $tiles 0 end-1] north [lrange $tiles 1 end] {
  lappend groups [list "$south to $north" [get_pins $south/n_* -filter "direction == output && name !~ n_scan_en"]]
  lappend groups [list "$north to $south" [get_pins $north/s_* -filter "direction == output"]]
}

set report [open $output/channels.txt w]
puts $report [format "%-24s %10s %10s  %s" path "setup ps" "hold ps" "worst hold path"]
set worst_setup ""
set worst_hold ""
foreach group $groups {
  lassign $group label pins
  set setup [worst $pins max]
  set hold [worst $pins min]
  if {$setup eq "" || $hold eq ""} {
    miss "$label has no timed path"
    puts $report [format "%-24s %10s %10s" $label - -]
    continue
  }
  puts $report [format "%-24s %10.1f %10.1f  %s to %s" $label [lindex $setup 0] [lindex $hold 0] \
    [lindex $hold 1] [lindex $hold 2]]
  foreach {kind result} [list setup $setup hold $hold] {
    set slack [lindex $result 0]
    if {$slack < 0} {
      miss [format "%s %s %.1f ps (%s to %s)" $label $kind $slack [lindex $result 1] [lindex $result 2]]
    }
  }
  if {$worst_setup eq "" || [lindex $setup 0] < $worst_setup} {
    set worst_setup [lindex $setup 0]
  }
  if {$worst_hold eq "" || [lindex $hold 0] < $worst_hold} {
    set worst_hold [lindex $hold 0]
  }
}
close $report
puts [exec cat $output/channels.txt]
if {$worst_setup ne ""} {
  puts [format "figure flat_timing_%s_setup_ps %.1f" $corner $worst_setup]
  puts [format "figure flat_timing_%s_hold_ps %.1f" $corner $worst_hold]
}

# clock arrival at every clk_core register of the stack and the strip, for the skew check
if {[info exists ::env(SCRIPTS_ARRIVALS)] && $::env(SCRIPTS_ARRIVALS) ne ""} {
  set arrivals [open $::env(SCRIPTS_ARRIVALS) w]
  foreach pin [get_pins [all_registers -clock clk_core -clock_pins]] {
    puts $arrivals "[get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
  close $arrivals
}

if {[llength $misses]} {
  puts "MISS flat_timing_$corner: [join $misses {; }]"
  exit 1
}
puts [format "PASS flat_timing_%s: worst setup %.1f ps, worst hold %.1f ps over 15 channels and the strip" \
  $corner $worst_setup $worst_hold]
