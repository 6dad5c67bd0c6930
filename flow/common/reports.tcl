# worst and total negative slack of one corner, in ps
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  return [list [format %.1f $worst] [format %.1f $total]]
}

# stage figures: setup at the slow corner, hold at the fast one, area and cells
proc report_stage {stage} {
  set file $::reports/$stage.rpt
  lassign [corner_slack slow max] setup_worst setup_total
  lassign [corner_slack fast min] hold_worst hold_total
  set flavors {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  sta::redirect_file_begin $file
  puts "stage $stage"
  puts "cells [llength [get_cells *]]"
  puts "lvt_cells [dict get $flavors L]"
  puts "rvt_cells [dict get $flavors R]"
  puts "slvt_cells [dict get $flavors SL]"
  report_design_area
  puts "setup_ws_slow_ps $setup_worst"
  puts "setup_tns_slow_ps $setup_total"
  puts "hold_ws_fast_ps $hold_worst"
  puts "hold_tns_fast_ps $hold_total"
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  puts "$stage: setup $setup_worst ps (tns $setup_total) at slow, hold $hold_worst ps (tns $hold_total) at fast"
}
