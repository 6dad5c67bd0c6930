# Every other net keeps its wire: while the router works the wire is put aside and the net is held as a
# special net with a copy of its shapes, which the router neither moves nor rips up.
proc hold {routed} {
  set held {}
  set path [odb::dbWirePath]
  set shape_of_path [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $shape_of_path]} {
        set shape [$shape_of_path cget -shape]
        if {[$shape isVia]} {
          set point [$shape_of_path cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $copy $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides

    # The router writes access points only for the pins that it routes, and stops on a stale one of a
    # held pin (signal 11 in dbITerm::setAccessPoint), so held pins keep none.
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $copy $guides]
  }
  return $held
}

proc release {held} {
  foreach entry $held {
    lassign $entry net wire copy guides
    odb::dbSWire_destroy $copy
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }
}

# signal nets named by the markers of a rule check report
proc marker_nets {report} {
  set names [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names $name 1
      }
    }
  }
  close $handle
  dict keys $names
}

proc marker_count {report} {
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
