if {$::env(FLOW_TOP) eq "mrs_tile"} {
  set flavors {L R SL}
}
source flow/common/platform.tcl

set top $::env(FLOW_TOP)
set mode $::env(FLOW_MODE)
set netlist $::env(FLOW_INPUT)
set spef $::env(FLOW_SPEF_INPUT)
set output $::env(FLOW_BUDGETS)
set sdc $::env(FLOW_SDC)
file delete $output

proc fail {text} {
  puts "FAIL port budgets of $::top in $::mode: $text"
  exit 1
}

foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# the hand-off netlist with its parasitics, and the tiles by their views at the top
if {[info exists ::env(FLOW_TILE_LEF)]} {
  read_lef $::env(FLOW_TILE_LEF)
  read_liberty $::env(FLOW_TILE_LIB)
}
load_design $netlist $top
read_spef $spef

# the constraints as sign-off reads them, with the trees built
set ::clock_tree_built 1
read_sdc $sdc

# Every port delay is read back from write_sdc, which gives each port's own values after all
# wildcards, overrides and reference pins are resolved. The written file is evaluated in a
# child interpreter, in which the constraint commands only record their arguments.
set written [file rootname $output].sdc
write_sdc -no_timestamp -digits 3 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

interp create reader
reader eval {
  set records {}

  proc object {kind names} {
    lmap name $names {list ::$kind $name}
  }
  proc get_ports {args} { object port [lindex $args end] }
  proc get_pins {args} { object pin [lindex $args end] }
  proc get_clocks {args} { object clock [lindex $args end] }
  proc get_cells {args} { object cell [lindex $args end] }
  proc get_nets {args} { object net [lindex $args end] }
  proc get_lib_cells {args} { object lib_cell [lindex $args end] }

  # objects of one kind from a value that may nest lists of them
  proc flatten {value} {
    if {[llength $value] == 2 && [string match ::* [lindex $value 0]]} {
      return [list $value]
    }
    set found {}
    foreach item $value {
      if {$item eq $value} {
        error "cannot read object list {$value}"
      }
      lappend found {*}[flatten $item]
    }
    return $found
  }
  proc names {value kind} {
    lmap object [flatten $value] {
      if {[lindex $object 0] ne "::$kind"} continue
      lindex $object 1
    }
  }

  # options with a value, boolean flags and plain arguments
  proc options {arguments valued} {
    set found {flags {} plain {}}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {[string match -* $word] && ![string is double -strict $word]} {
        if {$word in $valued} {
          incr i
          dict set found $word [lindex $arguments $i]
        } else {
          dict lappend found flags $word
        }
      } else {
        dict lappend found plain $word
      }
    }
    return $found
  }

  proc port_delay {command arguments} {
    set parsed [options $arguments {-clock -reference_pin}]
    lassign [dict get $parsed plain] value objects
    set flags [dict get $parsed flags]
    set clock [expr {[dict exists $parsed -clock] ? [names [dict get $parsed -clock] clock] : ""}]
    set sides [lmap side {min max} { if {"-$side" ni $flags} continue; set side }]
    if {![llength $sides]} {
      set sides {min max}
    }
    set edges [lmap edge {rise fall} { if {"-$edge" ni $flags} continue; set edge }]
    if {![llength $edges]} {
      set edges {rise fall}
    }
    if {"-clock_fall" in $flags} {
      append clock " (falling edge)"
    }
    set reference [expr {[dict exists $parsed -reference_pin] ? [lindex [names [dict get $parsed -reference_pin] pin] 0] : ""}]
    foreach port [names $objects port] {
      foreach side $sides {
        foreach edge $edges {
          lappend ::records [list $command $port $clock $side $edge $value $reference]
        }
      }
    }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  proc set_driving_cell {args} {
    set parsed [options $args {-lib_cell -pin -library -from_pin -input_transition_rise -input_transition_fall -multiply_by}]
    set cell [dict get $parsed -lib_cell]
    foreach port [names [lindex [dict get $parsed plain] end] port] {
      lappend ::records [list driver $port $cell]
    }
  }
  proc set_load {args} {
    set parsed [options $args {-min -max -subtract_pin_load}]
    lassign [dict get $parsed plain] value objects
    foreach port [names $objects port] {
      lappend ::records [list load $port [concat [dict get $parsed flags] $value]]
    }
  }
  proc create_clock {args} {
    set parsed [options $args {-name -period -waveform}]
    foreach port [names [lindex [dict get $parsed plain] end] port] {
      lappend ::records [list clock $port [dict get $parsed -name] [dict get $parsed -period]]
    }
  }
  proc path_bound {command arguments} {
    set parsed [options $arguments {-from -to -through -rise_from -fall_from -rise_to -fall_to -comment}]
    set value [lindex [dict get $parsed plain] end]
    set flags [dict get $parsed flags]
    foreach end {from to} {
      if {[dict exists $parsed -$end]} {
        foreach port [names [dict get $parsed -$end] port] {
          lappend ::records [list $command $port $end $value $flags]
        }
      }
    }
  }
  proc set_max_delay {args} { path_bound max_delay $args }
  proc set_min_delay {args} { path_bound min_delay $args }
  proc set_false_path {args} { path_bound false_path $args }
  proc set_case_analysis {value objects} {
    foreach port [names $objects port] {
      lappend ::records [list case $port $value]
    }
  }

  # uncertainty, derates, propagation and the like do not enter the budgets
  proc unknown {args} {}
}
if {[catch {reader eval $text} message]} {
  fail "cannot read the written constraints: $message"
}
set records [reader eval {set records}]
interp delete reader

# the facts of each port
foreach record $records {
  set port [lindex $record 1]
  switch [lindex $record 0] {
    input - output {
      lassign $record kind port clock side edge value reference
      dict set delays $port $kind $clock $side $edge $value
      dict lappend references $clock $reference
    }
    driver { dict set drivers $port [lindex $record 2] }
    load { dict set loads $port [lindex $record 2] }
    clock { dict set clocks $port [lrange $record 2 3] }
    case { dict set cases $port [lindex $record 2] }
    max_delay - min_delay - false_path {
      lassign $record kind port end value flags
      dict lappend bounds $port [list $kind $end $value $flags]
    }
  }
}
foreach name {delays drivers loads clocks cases bounds references} {
  if {![info exists $name]} {
    set $name {}
  }
}

proc ps {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text {} text
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

# one value from the rise and fall delays of one side, both shown where they differ
proc side_value {edges} {
  set rise [ps [dict get $edges rise]]
  set fall [ps [dict get $edges fall]]
  if {$rise eq $fall} {
    return $rise
  }
  return "rise $rise fall $fall"
}

proc bound_text {port} {
  set words {}
  foreach bound [dict get $::bounds $port] {
    lassign $bound kind end value flags
    switch $kind {
      max_delay { lappend words "set_max_delay [ps $value] [join $flags { }]" }
      min_delay { lappend words "set_min_delay [ps $value] [join $flags { }]" }
      false_path {
        lappend words [expr {"-hold" in $flags ? "no hold check" : ("-setup" in $flags ? "no setup check" : "false path")}]
      }
    }
  }
  return [join [lmap word $words {string trim $word}] {, }]
}

proc has_max_bound {port} {
  if {![dict exists $::bounds $port]} {
    return 0
  }
  foreach bound [dict get $::bounds $port] {
    if {[lindex $bound 0] eq "max_delay"} {
      return 1
    }
  }
  return 0
}

# rows of every port of the hand-off netlist, and the ports that no budget or bound covers
set rows {}
set misses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    lappend misses "$name is $direction"
    continue
  }
  set driver [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : ""}]
  set load [expr {[dict exists $loads $name] ? [ps [lindex [dict get $loads $name] end]] : ""}]
  if {$direction eq "input" && $driver eq ""} {
    lappend misses "input $name has no driving cell"
  }
  if {$direction eq "output" && $load eq ""} {
    lappend misses "output $name has no load"
  }
  set notes {}
  if {[dict exists $cases $name]} {
    lappend notes "held at [dict get $cases $name] by case analysis"
  }
  if {[dict exists $bounds $name]} {
    lappend notes [bound_text $name]
  }

  if {[dict exists $clocks $name]} {
    lassign [dict get $clocks $name] clock period
    lappend rows [list $name $direction $clock "" "" $driver $load [concat [list "clock source, period [ps $period]"] $notes]]
    continue
  }
  if {![dict exists $delays $name $direction]} {
    if {[has_max_bound $name]} {
      lappend rows [list $name $direction "" "" "" $driver $load [concat [list "asynchronous"] $notes]]
    } else {
      lappend misses "$direction $name has no ${direction} delay and no set_max_delay"
    }
    continue
  }
  dict for {clock sides} [dict get $delays $name $direction] {
    set values {}
    foreach side {max min} {
      if {![dict exists $sides $side rise] || ![dict exists $sides $side fall]} {
        lappend misses "$direction $name lacks a rise or fall -$side $direction delay on $clock"
        set values {}
        break
      }
      lappend values [side_value [dict get $sides $side]]
    }
    if {[llength $values] == 2} {
      lappend rows [list $name $direction $clock {*}$values $driver $load $notes]
    }
  }
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "unconstrained: $miss"
  }
  fail "[llength $misses] of [llength [get_ports *]] ports lack a budget or a bound, first: [lindex $misses 0]"
}

# bus bits with equal rows become one row, as name[high:low]
set groups {}
foreach row $rows {
  set name [lindex $row 0]
  set rest [lrange $row 1 end]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend groups [list $base $rest] $bit
  } else {
    dict lappend groups [list $name $rest] ""
  }
}
set merged {}
dict for {key bits} $groups {
  lassign $key base rest
  if {$bits eq {{}}} {
    lappend merged [list $base $base -1 $rest]
    continue
  }
  set bits [lsort -integer -decreasing $bits]
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit != $low - 1} {
      lappend merged [list $base [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}] $high $rest]
      set high $bit
    }
    set low $bit
  }
  lappend merged [list $base [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}] $high $rest]
}
set merged [lsort -decreasing -integer -index 2 $merged]
set merged [lsort -dictionary -index 0 $merged]
set inputs [lmap row $merged { if {[lindex $row 3 0] ne "input"} continue; set row }]
set outputs [lmap row $merged { if {[lindex $row 3 0] ne "output"} continue; set row }]

proc csv {field} {
  if {[regexp {[,"]} $field]} {
    return "\"[string map {\" \"\"} $field]\""
  }
  return $field
}

# The constraints refer each clock's port delays to the register nearest its mean arrival.
set means {}
foreach clock [lsort [lmap clock [get_clocks *] {get_full_name $clock}]] {
  if {![dict exists $references $clock]} {
    continue
  }
  if {"" in [dict get $references $clock]} {
    fail "a port delay of $clock refers to no register, so it counts from the clock pin"
  }
  lappend means "$clock [ps [mean_clock_arrival $clock]] ps at the $::env(FLOW_CORNERS) corner"
}

set handle [open $output w]
puts $handle "# generated by scripts/port_budgets.tcl from $sdc on $netlist and $spef, do not edit"
puts $handle "# $top in mode $mode: delays in ps after the mean clock arrival at the registers, loads in fF"
foreach mean $means {
  puts $handle "# mean arrival of $mean"
}
puts $handle "port,direction,clock,delay_max_ps,delay_min_ps,driving_cell,load_ff,note"
foreach row [concat $inputs $outputs] {
  lassign $row base name high rest
  lassign $rest direction clock maximum minimum driver load notes
  puts $handle [join [lmap field [list $name $direction $clock $maximum $minimum $driver $load [join $notes {; }]] {csv $field}] ,]
}
close $handle
puts "wrote $output: [llength [get_ports *]] ports in [llength [concat $inputs $outputs]] rows"
