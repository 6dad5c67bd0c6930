# scan_replace crashes on asap7, so the flops are swapped and stitched in the database

# every DFFHQNxN becomes its scan twin SDFHxN, in place and under the same name
proc swap_scan_flops {enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# chains run row by row from south to north, alternating direction in each row
proc order_chain {flops} {
  set row_height [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# a net that feeds nothing goes, with its driver, back through buffers to the tie cell
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|TIE)} $master]} {
        return
      }
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# SI of each flop takes QN of the one before. The output port leaves the constant that the RTL
# ties it to, and its tie cell and buffer go, or the old net would keep the port's name and
# drive it too in the written netlist.
proc stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  foreach inst [order_chain $flops] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  remove_unloaded $tied
  $port connect $net
  return [llength $flops]
}
