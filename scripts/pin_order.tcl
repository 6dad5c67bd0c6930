if {![file exists $::env(SCRIPTS_ODB)]} {
  puts "MISS pin_order: $::env(SCRIPTS_ODB) does not exist"
  exit 1
}
read_db $::env(SCRIPTS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "note $::env(SCRIPTS_ODB)"
set misses {}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# edge and centre of every signal port
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misses "[$bterm getName] is not placed"
    continue
  }
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict set ports [$bterm getName] [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bits {pattern} {
  lsort -dictionary [lsearch -all -inline -glob [dict keys $::ports] $pattern]
}

# south edge, west to east, each bus LSB first
set expected [concat [bits {in_data\[*}] [bits {in_tag\[*}] in_valid in_ready out_valid [bits {out_tag\[*}] \
  [bits {out_data\[*}]]
set south {}
dict for {name place} $ports {
  if {[lindex $place 0] eq "south"} {
    lappend south [list [lindex $place 1] $name]
  }
}
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
puts "figure pin_order_south_pins [llength $south]"
if {[llength [bits {in_data\[*}]] != 352 || [llength [bits {out_data\[*}]] != 160} {
  lappend misses "in_data has [llength [bits {in_data\[*}]] bits and out_data [llength [bits {out_data\[*}]], not 352 and 160"
}
if {$south ne $expected} {
  set position 0
  while {[lindex $south $position] eq [lindex $expected $position]} {
    incr position
  }
  lappend misses "south pin $position is [lindex $south $position], not [lindex $expected $position]\
    ([llength $south] pins on the south edge, [llength $expected] expected)"
}

# APB on the west edge beside the strip, the stack's scan outputs on the north edge
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrs_tile"} {
    set bottom [[$inst getBBox] yMin]
    if {$strip_top eq "" || $bottom < $strip_top} {
      set strip_top $bottom
    }
  }
}
if {$strip_top eq ""} {
  lappend misses "no mrs_tile instance"
  set strip_top [$die yMax]
}
set west [concat [bits apb_*] clk_core rst_n pclk presetn scan_en [bits {scan_in\[*}] \
  [lrange [bits {scan_out\[*}] 4 end]]
set highest [$die yMin]
foreach name $west {
  if {![dict exists $ports $name]} {
    lappend misses "no port $name"
    continue
  }
  lassign [dict get $ports $name] edge x y
  if {$edge ne "west" || $y > $strip_top} {
    lappend misses "$name is on the $edge edge at y [um $y] um, not on the west edge below the tiles at [um $strip_top] um"
  }
  if {[string match apb_* $name]} {
    set highest [expr {max($highest, $y)}]
  }
}
puts "figure pin_order_apb_highest_um [um [expr {$highest - [$die yMin]}]]"
foreach name [lrange [bits {scan_out\[*}] 0 3] {
  if {[lindex [dict get $ports $name] 0] ne "north"} {
    lappend misses "$name is on the [lindex [dict get $ports $name] 0] edge, not the north edge"
  }
}
set placed [llength [concat $expected $west [lrange [bits {scan_out\[*}] 0 3]]]
if {$placed != [dict size $ports]} {
  lappend misses "[dict size $ports] signal ports, of which the interface places $placed"
}

# tile pins on the north and south edges of the abstract, each opposite its partner
set tile [[ord::get_db] findMaster mrs_tile]
if {$tile eq "NULL"} {
  lappend misses "no mrs_tile abstract"
} else {
  set sides {}
  foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      set edge south
    } elseif {[$box yMax] == [$tile getHeight]} {
      set edge north
    } else {
      set edge neither
    }
    dict set sides [$mterm getName] [list $edge [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set pairs 0
  dict for {name place} $sides {
    lassign $place edge x
    set wanted [expr {[string match n_* $name] ? "north" : "south"}]
    if {$edge ne $wanted} {
      lappend misses "tile pin $name is on the $edge edge, not the $wanted edge"
    }
    if {![string match s_* $name]} continue
    set partner [regsub {^s_} [regsub {^s_scan_in} $name n_scan_out] n_]
    if {![dict exists $sides $partner]} {
      lappend misses "tile pin $name has no partner $partner"
    } elseif {[lindex [dict get $sides $partner] 1] != $x} {
      lappend misses "tile pin $partner is [um [expr {[lindex [dict get $sides $partner] 1] - $x}]] um off $name"
    } else {
      incr pairs
    }
  }
  puts "figure pin_order_tile_pairs $pairs"
}

foreach text [lrange $misses 0 19] {
  puts "  $text"
}
if {[llength $misses]} {
  puts "MISS pin_order: [llength $misses] misses, first: [lindex $misses 0]"
  exit 1
}
puts "PASS pin_order: [llength $south] south pins in order, APB and the strip's pins west below the tiles,\
  scan_out\[3:0\] north, $pairs tile pin pairs opposite"
