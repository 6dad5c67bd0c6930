set ::clock_tree_built 1
source flow/moorea_mrs/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# every row filled; fillers carry nothing but the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
file delete $reports/check_placement_final.rpt
check_placement -verbose -report_file_name $reports/check_placement_final.rpt
check_power_grid -net VDD
check_power_grid -net VSS
puts "tile-to-tile nets: [check_tile_nets], all straight with no top-level cell"

# layers, length and vias of a routed net
proc wire_shape {net} {
  set layers {}
  set length 0
  set vias 0
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return [list {} 0 0]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} break
    if {$opcode in {0 1 2}} {
      set last ""
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in {6 7}} {
      incr vias
      set last ""
    }
  }
  return [list [lsort -unique $layers] $length $vias]
}

# Each tile-to-tile net must be one M5 wire across its channel, no longer than the channel
# and 2 um.
set tiles [column]
set channel [expr {[[[lindex $tiles 1] getBBox] yMin] - [[[lindex $tiles 0] getBBox] yMax]}]
set limit [expr {$channel + [ord::microns_to_dbu 2.0]}]
set longest 0
set crooked {}
foreach tile [lrange $tiles 0 end-1] {
  foreach term [$tile getITerms] {
    if {![string match n_* [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    lassign [wire_shape $net] layers length vias
    set longest [expr {max($longest, $length)}]
    if {$layers ne "M5" || $vias > 0 || $length > $limit} {
      lappend crooked "[$net getName] ($layers, [um $length] um, $vias vias)"
    }
  }
}
if {[llength $crooked] > 0} {
  error "tile-to-tile nets off their straight M5 track: [lrange $crooked 0 20]"
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted parasitics at both corners, from one set of rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set_propagated_clock [all_clocks]
read_constraints
report_stage 6_final
source flow/moorea_mrs/clock_report.tcl
file rename -force $reports/clock.txt $reports/clock_final.txt

# report
set report [open $reports/final.txt w]
puts $report "channel [um $channel] um, longest tile-to-tile wire [um $longest] um, limit [um $limit] um"
set wire_length 0
set via_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lassign [wire_shape $net] layers length vias
  incr wire_length $length
  incr via_count $vias
}
puts $report "signal wires [um $wire_length] um, $via_count vias"
close $report
