set top $::env(HANDOFF_TOP)
set views $::env(HANDOFF_VIEWS)

proc fact {args} {
  puts "fact [join $args { }]"
}

# output of one step, printed, with every warning or error counted against the step
proc quiet {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$failed} {
    puts "Error: $message"
    incr warnings
  }
  fact warnings $step $warnings
}

# abstract and timing models, in openroad
if {$::env(HANDOFF_SESSION) eq "views"} {
  read_lef $::env(HANDOFF_TECH_LEF)
  read_lef $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    puts "Error: $views/$top.lef has no macro $top"
    exit 1
  }
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  fact lef_size [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] [$master getType]
  foreach term [$master getMTerms] {
    fact lef_pin [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]]
  }

  set corners $::env(HANDOFF_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    quiet liberty_$corner {read_liberty -corner $corner $views/${top}_$corner.lib}
    set library [sta::find_liberty ${top}_$corner]
    if {$library eq "NULL" || [$library find_liberty_cell $top] eq "NULL"} {
      puts "Error: $views/${top}_$corner.lib has no library ${top}_$corner with cell $top"
      exit 1
    }
    set ports [[$library find_liberty_cell $top] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
          set bit [$bits next]
          fact liberty_pin $corner [$bit name] [sta::liberty_port_direction $bit]
        }
        $bits finish
      } else {
        fact liberty_pin $corner [$port name] [sta::liberty_port_direction $port]
      }
    }
    $ports finish
  }
  exit 0
}

# one mode at one corner, in sta
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
suppress_msg 1111 1212
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
quiet netlist {
  read_verilog $views/$top.v
  link_design $top
}
foreach port [get_ports *] {
  fact port [get_full_name $port] [get_property $port direction]
}

quiet parasitics {read_spef $::env(HANDOFF_SPEF)}

# a driver without parasitics counts when its net has a load, so the tree's dummy loads do not
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set partial unread
set listing ""
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count part]} {
    set listing [expr {$part eq "" ? "drivers" : "partial"}]
    if {$part ne ""} {
      set partial $count
    }
  } elseif {$listing eq "drivers" && $line ne ""} {
    if {[loaded $line]} {
      lappend unannotated $line
    } else {
      incr unloaded
    }
  }
}
foreach name [lrange $unannotated 0 9] {
  puts "loaded driver without parasitics: $name"
}
fact unannotated [llength $unannotated] $partial $unloaded

quiet constraints {read_sdc $views/${top}_$mode.sdc}
quiet check_setup {check_setup -verbose -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}

# the objects that one section of check_setup lists
proc listed {flag} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split [string trimright $text] \n] {
    puts "check_setup $flag: $line"
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# Asynchronous inputs have no input delay, which the budget files list with their bounds.
fact no_input_delay {*}[listed -no_input_delay]

# OpenSTA lists an endpoint that only a set_max_delay times, such as a reset synchronizer's first
# stage, as unconstrained, so an endpoint counts as open only when no path of any group reaches it.
set open {}
set bounded {}
foreach name [listed -unconstrained_endpoints] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set timed 0
  foreach end [find_timing_paths -to $object -path_delay max] {
    if {![$end is_unconstrained]} {
      set timed 1
    }
  }
  if {$timed} {
    lappend bounded $name
  } else {
    lappend open $name
  }
}
foreach name [lrange $open 0 9] {
  puts "unconstrained endpoint: $name"
}
fact unconstrained [llength $open] [llength $bounded]

# clock gates whose clock arc the timer disables because of a constant, which leaves their registers unclocked
sta::redirect_string_begin
report_disabled_edges
set disabled [sta::redirect_string_end]
set gates {}
foreach line [split $disabled \n] {
  if {[regexp {^(\S+) CLK GCLK constant} $line -> instance]} {
    lappend gates $instance
  }
}
fact blocked_clock_gates [llength [lsort -unique $gates]]

fact endpoints [sta::endpoint_count]
fact setup_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
fact hold_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
