source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set top moorea_mrs
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# tile abstract and its timing views
read_lef $::env(FLOW_TILE_LEF)
read_liberty -corner slow $::env(FLOW_TILE_LIB_SLOW)
read_liberty -corner fast $::env(FLOW_TILE_LIB_FAST)

load_design $::env(FLOW_INPUT) $top

# The flow times the shift paths too, so that they get hold repair. Sign-off holds scan_en
# constant in both modes, so the flow does not time the paths that start at it.
proc read_constraints {} {
  set ::mrs_scan_en_free 1
  read_sdc $::env(FLOW_SDC)
  set_false_path -from [get_ports scan_en]
}

# after the tree, a stage reads the constraints once its parasitics are estimated
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  read_constraints
}

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# tiles, south to north
proc column {} {
  set block [ord::get_db_block]
  lmap name [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mrs_tile" *] {get_full_name $cell}]] {
    $block findInst $name
  }
}

# Each tile-to-tile net joins a north pin to the south pin of the next tile exactly above
# it, with nothing else on the net.
proc check_tile_nets {} {
  set tiles [column]
  set count 0
  set crooked {}
  foreach tile [lrange $tiles 0 end-1] next [lrange $tiles 1 end] {
    foreach term [$tile getITerms] {
      if {![string match n_* [[$term getMTerm] getName]]} continue
      incr count
      set net [$term getNet]
      set name "[$tile getName]/[[$term getMTerm] getName]"
      if {$net == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        lappend crooked $name
        continue
      }
      set other [lindex [lsearch -all -inline -not [$net getITerms] $term] 0]
      set centers [lmap pin [list $term $other] {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
      if {[$other getInst] != $next || ![string match s_* [[$other getMTerm] getName]]
          || [lindex $centers 0] != [lindex $centers 1]} {
        lappend crooked $name
      }
    }
  }
  if {$count == 0 || [llength $crooked] > 0} {
    error "tile-to-tile nets that are not straight: $crooked"
  }
  return $count
}

# latest arrival of a rising clock edge at a pin, at one corner
proc latest_arrival {pin_name corner {clock "\\S+"}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set found [expr {$found eq "" ? $time : max($found, $time)}]
    }
  }
  $paths finish
  return $found
}
