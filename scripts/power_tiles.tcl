suppress_msg 1212

set name $::env(POWER_NAME)
set bar $::env(POWER_MIN_ANNOTATED_PCT)
foreach file [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_PORTS)] {
  if {![file exists $file]} {
    puts "MISS $name: $file does not exist"
    exit 1
  }
}

# kit Liberty of the power corner, the layout and its parasitics
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m 1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# loads and drivers
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# pins of the kit's cells by net, and the ports
set pins_of [dict create]
set pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    dict lappend pins_of [string map {\\ {}} [get_full_name $net]] $pin
    incr pins
  }
}
set ports [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output inout}} {
    dict set ports [string map {\\ {}} [get_full_name $port]] $port
  }
}
puts "note [dict size $pins_of] nets, $pins pins, [dict size $ports] ports"

set misses 0
foreach {tile activity table} $::env(POWER_TILES) {
  if {![file exists $activity]} {
    puts "MISS $name: $activity does not exist"
    exit 1
  }

  # The previous tile's activity is cleared first, so that a net this tile leaves out shows as unannotated.
  dict for {net list} $pins_of {
    foreach pin $list {
      sta::unset_power_pin_activity $pin
    }
  }
  dict for {port object} $ports {
    sta::unset_power_input_port_activity $object
  }

  # toggle rate per second and share of time high, on every pin of the net
  set file [open $activity]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] net density duty
    if {[dict exists $pins_of $net]} {
      foreach pin [dict get $pins_of $net] {
        sta::set_power_pin_activity $pin $density $duty
      }
    }
    if {[dict exists $ports $net]} {
      sta::set_power_input_port_activity [dict get $ports $net] $density $duty
    }
  }
  close $file

  # annotated pins, by the activity that the power is computed with
  set annotated 0
  dict for {net list} $pins_of {
    foreach pin $list {
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      }
    }
  }

  # every instance, in the table format of sign-off's power check
  set out [open $table w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set sums {0.0 0.0 0.0 0.0}
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set sums [lmap sum $sums value $power {expr {$sum + $value}}]
  }
  close $out
  puts "TILE $tile [join $sums] $annotated $pins"
  set share [expr {100.0 * $annotated / max($pins, 1)}]
  if {$share < $bar} {
    puts [format "MISS %s: %s has %.2f%% of its %d pins annotated, below %g%%" $name $tile $share $pins $bar]
    incr misses
  }
}
if {$misses} {
  exit 1
}
