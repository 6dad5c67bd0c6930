suppress_msg 1111 1212

set corner $::env(SCRIPTS_CORNER)
# the mode names the session in every line it prints; the channel table is the functional mode's
set mode $::env(SCRIPTS_MODE)
set session ${corner}_${mode}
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
    puts "MISS flat_timing_$session: $netlist does not exist"
    exit 1
  }
  read_verilog $netlist
}
link_design moorea_mrs
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mrs_tile" *] {get_full_name $cell}]]
puts "figure flat_timing_${session}_tiles [llength $tiles]"
if {[llength $tiles] != 16} {
  puts "MISS flat_timing_$session: [llength $tiles] mrs_tile instances, not 16"
  exit 1
}

# A flat layout's SPEF may use | as its divider, because a slash is part of its names, so each file is
# read with its own divider.
proc read_parasitics {file args} {
  if {![file exists $file]} {
    puts "MISS flat_timing_$::session: $file does not exist"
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

# Every register must have a clock and every endpoint a check. OpenSTA lists an endpoint that only a
# set_max_delay times, such as a synchronizer's first stage, as unconstrained, so such an endpoint counts
# as open only when it has no finite setup slack.
proc listed {flag} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split [string trimright $text] \n] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
set unclocked [listed -no_clock]
puts "figure flat_timing_${session}_unclocked [llength $unclocked]"
if {[llength $unclocked]} {
  miss "[llength $unclocked] unclocked register pins, first [lindex $unclocked 0]"
}
set open {}
set bounded 0
foreach name [listed -unconstrained_endpoints] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend open $name
  } else {
    incr bounded
  }
}
puts "figure flat_timing_${session}_unconstrained [llength $open]"
puts "note flat_timing_$session: $bounded endpoints timed by a set_max_delay alone"
if {[llength $open]} {
  miss "[llength $open] unconstrained endpoints, first [lindex $open 0]"
}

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
puts "figure flat_timing_${session}_unannotated_drivers [llength $unannotated]"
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

# each channel north and south, and the nets between the strip and tile 1, in the functional mode; in
# shift the data pins are held by case analysis and only the scan chains cross, northward
set groups {}
set strip [lindex $tiles 0]
if {$mode eq "func"} {
  lappend groups [list "strip to $strip" [get_pins $strip/s_* -filter "direction == input && name !~ s_scan_en"]]
  lappend groups [list "$strip to strip" [get_pins $strip/s_* -filter "direction == output"]]
  foreach south [lrange $tiles 0 end-1] north [lrange $tiles 1 end] {
    lappend groups [list "$south to $north" [get_pins $south/n_* -filter "direction == output && name !~ n_scan_en"]]
    lappend groups [list "$north to $south" [get_pins $north/s_* -filter "direction == output"]]
  }
} else {
  lappend groups [list "strip to $strip" [get_pins $strip/s_scan_in*]]
  foreach south [lrange $tiles 0 end-1] north [lrange $tiles 1 end] {
    lappend groups [list "$south to $north" [get_pins $south/n_scan_out*]]
  }
  lappend groups [list "[lindex $tiles end] to strip" [get_pins [lindex $tiles end]/n_scan_out*]]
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
  puts [format "figure flat_timing_%s_channel_setup_ps %.1f" $session $worst_setup]
  puts [format "figure flat_timing_%s_channel_hold_ps %.1f" $session $worst_hold]
}

# Every path of the flat stack: the worst setup and hold over all endpoints, the ten worst endpoints of each,
# and the worst path inside one tile apart from those that leave it. Each tile's internal paths are timed here
# with its neighbours' loads, the top's tree and the top's derates, which its own run does not see.
proc tile_of {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return strip
}
proc path_rows {side count} {
  set rows {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set from_tile [tile_of $from]
    set to_tile [tile_of $to]
    if {$from_tile eq $to_tile} {
      set where [expr {$from_tile eq "strip" ? "strip" : "inside"}]
    } else {
      set where across
    }
    lappend rows [list [get_property $path slack] $where $from $to]
  }
  return [lsort -real -index 0 $rows]
}
set all_paths [open $output/all_paths.txt w]
set all_worst(setup) ""
set all_worst(hold) ""
foreach {kind side} {setup max hold min} {
  # 400 endpoints a group reach past the sixteen copies of a tile's worst internal paths
  set rows [path_rows $side 400]
  if {![llength $rows]} {
    miss "no timed $kind path in the stack"
    continue
  }
  set all_worst($kind) [lindex $rows 0 0]
  puts $all_paths "$kind: the ten worst endpoints of $session"
  puts $all_paths [format "  %9s  %-7s %s" "slack ps" where "startpoint to endpoint"]
  foreach row [lrange $rows 0 9] {
    lassign $row slack where from to
    puts $all_paths [format "  %9.1f  %-7s %s to %s" $slack $where $from $to]
  }
  puts $all_paths "$kind: the worst endpoint of each kind of path"
  foreach where {inside across strip} {
    set found [lsearch -inline -index 1 $rows $where]
    if {$found eq ""} {
      puts $all_paths "  none among the [llength $rows] worst: $where"
      puts "note flat_timing_$session: no $where path among the [llength $rows] worst $kind endpoints"
      continue
    }
    puts $all_paths [format "  %9.1f  %-7s %s to %s" {*}$found]
    puts [format "figure flat_timing_%s_%s_%s_ps %.1f" $session $where $kind [lindex $found 0]]
  }
  puts [format "figure flat_timing_%s_%s_ps %.1f" $session $kind $all_worst($kind)]
  lassign [lindex $rows 0] slack where from to
  if {$slack < 0} {
    miss [format "every path %s %.1f ps %s (%s to %s), %d of the %d worst endpoints negative" $kind $slack $where \
      $from $to [llength [lmap row $rows {expr {[lindex $row 0] < 0 ? 1 : [continue]}}]] [llength $rows]]
  }
}
close $all_paths
puts [exec cat $output/all_paths.txt]

# clock arrival at every clk_core register of the stack and the strip, for the skew check
if {[info exists ::env(SCRIPTS_ARRIVALS)] && $::env(SCRIPTS_ARRIVALS) ne ""} {
  set arrivals [open $::env(SCRIPTS_ARRIVALS) w]
  foreach pin [get_pins [all_registers -clock clk_core -clock_pins]] {
    puts $arrivals "[get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
  close $arrivals
}

if {[llength $misses]} {
  puts "MISS flat_timing_$session: [join $misses {; }]"
  exit 1
}
set crossing [expr {$mode eq "func" ? "channels" : "scan chains across the channels"}]
puts [format "PASS flat_timing_%s: every path setup %.1f ps, hold %.1f ps; %s setup %.1f ps, hold %.1f ps over 15 channels and the strip" \
  $session $all_worst(setup) $all_worst(hold) $crossing $worst_setup $worst_hold]
