if {![file exists $::env(SCRIPTS_ODB)]} {
  puts "MISS channel_nets: $::env(SCRIPTS_ODB) does not exist"
  exit 1
}
read_db $::env(SCRIPTS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(SCRIPTS_CHANNEL_MARGIN_UM) * $dbu)}]
puts "note $::env(SCRIPTS_ODB)"

# tiles, south to north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrs_tile"} {
    lappend tiles [list [[$inst getBBox] yMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 16} {
  puts "MISS channel_nets: [llength $tiles] mrs_tile instances, not 16"
  exit 1
}

# x range and length of every wire segment of a net; vias are counted apart
proc segments {wire} {
  set found {}
  set vias 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
      } else {
        lappend found [list [$shape xMin] [$shape xMax] [$shape getLength] [[$shape getTechLayer] getName]]
      }
    }
  }
  return [list $found $vias]
}

proc partner {name} {
  if {[regexp {^n_scan_out(.*)$} $name -> bit]} {
    return "s_scan_in$bit"
  }
  regsub {^n_} $name s_
}

set nets 0
set misses {}
set longest 0
set worst_excess ""
set layers {}
set via_count 0
foreach south [lrange $tiles 0 end-1] north [lrange $tiles 1 end] {
  set channel [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
  set limit [expr {$channel + $margin}]
  foreach term [$south getITerms] {
    set name [[$term getMTerm] getName]
    if {![string match n_* $name] || [$term getNet] eq "NULL"} continue
    incr nets
    set net [$term getNet]
    set label "[$net getName] ([$south getName]/$name)"
    set other [$north findITerm [partner $name]]

    # exactly the two partner pins, and nothing else
    set members [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $members] != 2 || $other eq "NULL" || [lsearch $members $other] < 0} {
      set extra [lmap member $members {
        if {$member eq $term || $member eq $other} continue
        string cat [[$member getInst] getName]/[[$member getMTerm] getName]
      }]
      lappend misses "$label joins [concat $extra [lmap bterm [$net getBTerms] {$bterm getName}]] besides its partner"
      continue
    }

    # routed inside the x span of the two pins, and no longer than the channel allows
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend misses "$label is not routed"
      continue
    }
    lassign [segments $wire] found vias
    incr via_count $vias
    set low [expr {min([[$term getBBox] xMin], [[$other getBBox] xMin])}]
    set high [expr {max([[$term getBBox] xMax], [[$other getBBox] xMax])}]
    set length 0
    set outside 0
    foreach segment $found {
      lassign $segment x_min x_max segment_length layer
      dict incr layers $layer
      incr length $segment_length
      if {$x_min < $low || $x_max > $high} {
        incr outside
      }
    }
    if {$outside} {
      lappend misses [format "%s leaves the x span of its pins (%.3f to %.3f um) in %d segments" \
        $label [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $outside]
    }
    if {$length > $limit} {
      lappend misses [format "%s routed %.3f um, limit %.3f um" $label [expr {$length / double($dbu)}] \
        [expr {$limit / double($dbu)}]]
    }
    set longest [expr {max($longest, $length)}]
    set excess [expr {$length - $channel}]
    if {$worst_excess eq "" || $excess > $worst_excess} {
      set worst_excess $excess
    }
  }
}

puts "figure channel_nets $nets"
puts [format "figure channel_net_longest_um %.3f" [expr {$longest / double($dbu)}]]
if {$worst_excess ne ""} {
  puts [format "figure channel_net_excess_um %.3f" [expr {$worst_excess / double($dbu)}]]
}
puts "figure channel_net_vias $via_count"
puts "note segments by layer: $layers"
foreach text [lrange $misses 0 19] {
  puts "  $text"
}
if {$nets == 0} {
  puts "MISS channel_nets: no tile-to-tile nets found"
  exit 1
}
if {[llength $misses]} {
  puts "MISS channel_nets: [llength $misses] of $nets tile-to-tile nets miss, first: [lindex $misses 0]"
  exit 1
}
puts [format "PASS channel_nets: %d nets straight with no top-level cell, longest %.3f um" $nets \
  [expr {$longest / double($dbu)}]]
