set level [expr {[info exists ::env(SCRIPTS_LEVEL)] ? $::env(SCRIPTS_LEVEL) : ""}]
set key [string trimright power_breakdown_$level _]

proc miss {reason} {
  puts "MISS $::key: $reason"
  exit 1
}

# In names of the netlist, [*] stands for any index (g_lane[*]).
proc glob_groups {groups} {
  set converted {}
  foreach {label names} $groups {
    lappend converted $label [lmap name $names {string map {[*] {\[*\]}} $name}]
  }
  return $converted
}
proc first_match {groups name} {
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $label
      }
    }
  }
  return ""
}

# kinds by cell or by instance name, the first match winning
set kinds {
  physical    "physical cells"     -      {TAPCELL* FILLER* DECAP*}  {TAP_* FILLER_* PHY_*}
  macros      "hardened tiles"     tiles  {mrs_tile}                 {}
  clock_gates "clock gates"        gates  {ICG*}                     {}
  flops       "flops"              flops  {SDF* DFF* DHL* DLL*}      {}
  ties        "tie cells"          ties   {TIEHI* TIELO*}            {}
  clock_tree  "clock tree"         clock  {}  {clkbuf* clkload* delaybuf* clkdelay* clock_root clk_trunk_* clk_strip_delay_*}
  hold        "hold buffers"       hold   {}  {hold*}
  placement   "placement buffers"  place  {}  {place*}
  ports       "port buffers"       port   {}  {input* output*}
  repair      "other repair"       repair {}  {rebuffer* clone* wire* split* load_slew*}
  logic       "logic"              logic  {}  {_[0-9]*_}
}
set kind_cells {}
set kind_names {}
foreach {kind label column cells names} $kinds {
  dict set kind_label $kind $label
  dict set kind_column $kind $column
  lappend kind_cells $kind $cells
  lappend kind_names $kind [lindex [glob_groups [list $kind $names]] 1]
}

# Units. Registers go by their names without the synthesis suffix ($_DFF_P_ and the like),
# output ports and tile pins by theirs, and every other cell by the netlist. Synthesis names
# some registers after the net that they drive, so the multiply-add's in_valid and in_side[2]
# are the operand step's active and step[0], u_return.ret is bit 22 of the control word and
# u_frame_buffer.word is the forward path's port register.
dict set register_units mrs_tile {
  "operand selection"  {u_operand.* g_lane[*].u_modmuladd.in_valid g_lane[*].u_modmuladd.in_side[*]}
  "multiply-add"       {g_lane[*].u_modmuladd.*}
  "forward path"       {u_fwd_input.* u_frame_buffer.word[*] frame_tag[*]}
  "frame buffer"       {u_frame_buffer.* slot[*]}
  "constants"          {u_config.* control[*] modulus[*] mu[*] multiplier[*] addend[*] n_cfg_data[*] n_cfg_valid
                        u_return.ret}
  "output register"    {u_output.* n_fwd_*}
  "return path"        {u_return.* s_ret_*}
  "reset and scan"     {n_rst_n}
}
dict set port_units mrs_tile {
  "output register"    {n_fwd_*}
  "return path"        {s_ret_*}
  "constants"          {n_cfg_*}
  "reset and scan"     {n_rst_n n_scan_*}
}
dict set scan_unit mrs_tile "reset and scan"
dict set leading_units mrs_tile {}

dict set register_units moorea_mrs {
  "input queue"        {u_input_queue.* in_ready}
  "serializer"         {u_serializer.* pop fwd_data_01[*] fwd_valid_01 fwd_first_01 fwd_tag_01[*]}
  "collector"          {u_collector.* out_data[*] out_tag[*] out_valid}
  "synchronizers"      {*.u_*_sync.* u_apb_slave.ack_seen u_apb_slave.error_seen u_apb_slave.accepting_seen
                        u_apb_slave.loaded_seen u_load_control.load_level u_load_control.request_level
                        u_reset_control.core_reset_n u_reset_control.apb_reset_n u_reset_control.core_running}
  "APB slave"          {u_apb_slave.* apb_* ctrl_load push_request push_data[*]}
  "load control"       {u_load_control.* push_ack push_error core_loaded core_accepting cfg_data_01[*] cfg_valid_01}
  "reset control"      {u_reset_control.* rst_n_01}
}
dict set port_units moorea_mrs {
  "input queue"        {in_ready}
  "collector"          {out_*}
  "APB slave"          {apb_*}
  "scan"               {scan_out[*] u_tile_*/s_scan_*}
  "serializer"         {u_tile_*/s_fwd_*}
  "load control"       {u_tile_*/s_cfg_*}
  "reset control"      {u_tile_*/s_rst_n}
  "tile column"        {u_tile_*/*}
}
dict set scan_unit moorea_mrs "scan"

# The trunk is there for the tiles and the strip's tree hangs from it, so a cell that reaches
# a tile pin belongs to the column whatever else it reaches.
dict set leading_units moorea_mrs {"tile column"}
dict set macro_unit moorea_mrs "tile column"

# The multiply-add's registers take the stage of their clock gate (u_operands to u_result),
# and its valid bits the stage that they name. out_valid is the result stage's.
dict set staged_unit mrs_tile "multiply-add"
set stage_gate {u_modmuladd\.u_([a-z]+)\.u_clock_gate\.}
set stage_valid {u_modmuladd\.([a-z]+)_valid$}
set stage_aliases {out result}
set stage_order {operands normalized offset product sum estimate quotient multiple remainder result}

if {![dict exists $register_units $level]} {
  miss "no units are defined for level '$level' (SCRIPTS_LEVEL)"
}
set registers [glob_groups [dict get $register_units $level]]
set port_groups [glob_groups [dict get $port_units $level]]
set scan [dict get $scan_unit $level]
set leading [dict get $leading_units $level]
set staged [expr {[dict exists $staged_unit $level] ? [dict get $staged_unit $level] : ""}]
set macro [expr {[dict exists $macro_unit $level] ? [dict get $macro_unit $level] : ""}]
set unit_order {}
foreach unit [concat [dict keys $registers] [dict keys $port_groups] [list $scan $macro shared unloaded]] {
  if {$unit ne "" && $unit ni $unit_order} {
    lappend unit_order $unit
  }
}

# inputs
foreach variable {SCRIPTS_ODB SCRIPTS_POWER_TABLE SCRIPTS_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    miss "$variable is not set"
  }
}
set odb_file $::env(SCRIPTS_ODB)
set table_file $::env(SCRIPTS_POWER_TABLE)
set report_file [expr {[info exists ::env(SCRIPTS_POWER_REPORT)] ? $::env(SCRIPTS_POWER_REPORT) : ""}]
set run [expr {[info exists ::env(SCRIPTS_RUN)] ? $::env(SCRIPTS_RUN) : ""}]
foreach file [concat [list $odb_file $table_file] $report_file] {
  if {![file readable $file]} {
    miss "cannot read $file"
  }
}

# table
set number {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
set table [open $table_file]
if {[gets $table header] < 0} {
  miss "$table_file is empty"
}
set header [split $header \t]
set positions {}
foreach column {instance cell internal_w switching_w leakage_w total_w} {
  set position [lsearch -exact $header $column]
  if {$position < 0} {
    miss "$table_file has no column $column (header: [join $header {, }])"
  }
  lappend positions $position
}
set line_number 1
set rows 0
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != [llength $header]} {
    miss "$table_file line $line_number has [llength $fields] fields and the header [llength $header]"
  }
  set values [lmap position $positions {lindex $fields $position}]
  foreach value [lrange $values 2 end] {
    if {![regexp $number $value]} {
      miss "$table_file line $line_number: '$value' is not a number"
    }
  }
  set name [string map {\\ {}} [lindex $values 0]]
  if {[info exists row($name)]} {
    miss "$table_file line $line_number: $name is listed twice"
  }
  set row($name) [lrange $values 1 end]
  incr rows
}
close $table
if {$rows == 0} {
  miss "$table_file has no rows"
}

# problems, at most five of each sort, stop the run together
set problems {}
proc problem {sort text} {
  dict incr ::problem_count $sort
  if {[dict get $::problem_count $sort] <= 5} {
    lappend ::problems $text
    puts "problem: $text"
  }
}
proc stop_on_problems {} {
  if {![llength $::problems]} return
  set more [expr {[tcl::mathop::+ {*}[dict values $::problem_count]] - [llength $::problems]}]
  miss "[join [lrange $::problems 0 2] {; }][expr {[llength $::problems] > 3 || $more ? ", and more" : ""}]"
}
proc plural {count text} {
  format "%s %s%s" [commas $count] $text [expr {$count == 1 ? "" : "s"}]
}
proc commas {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

# Kind of every row. The tool keeps each figure in single precision, which sets the rounding
# allowed between total_w and its parts.
set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
foreach name [array names row] {
  lassign $row($name) cell internal switching leakage total
  set kind [first_match $kind_cells $cell]
  if {$kind eq ""} {
    set kind [first_match $kind_names $name]
  }
  if {$kind eq ""} {
    problem kind "instance $name ($cell) matches no kind"
    continue
  }
  set kind_of($name) $kind
  set parts [expr {$internal + $switching + $leakage}]
  if {abs($total - $parts) > 1e-6 * max(abs($total), abs($parts)) + 1e-18} {
    problem balance "$name: total_w $total is not internal_w + switching_w + leakage_w ($parts)"
  }
  if {$kind in {physical macros} && ($internal != 0 || $switching != 0 || $leakage != 0)} {
    problem physical "$name ($cell) is one of the [dict get $kind_label $kind] and draws $total W"
  }
  foreach part {internal switching leakage total} {
    dict set sums $part [expr {[dict get $sums $part] + [set $part]}]
  }
}

# database against the table
read_db $odb_file
set block [ord::get_db_block]
set database_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  incr database_count
  if {![info exists row($name)]} {
    problem database "database instance $name ($master) has no row in the table"
    continue
  }
  set in_database($name) 1
  if {[lindex $row($name) 0] ne $master} {
    problem cell "$name is [lindex $row($name) 0] in the table and $master in the database"
  }
  if {[info exists kind_of($name)]} {
    set kind_of_inst($inst) $kind_of($name)
    set name_of($inst) $name
  }
}
foreach name [array names row] {
  if {![info exists in_database($name)]} {
    problem table "table row $name ([lindex $row($name) 0]) is not in the database"
  }
}

# The report's power_mw holds the hardened blocks, which the table lists at zero, as macro_power_mw.
set compared {}
if {$report_file ne ""} {
  set file [open $report_file]
  set report [read $file]
  close $file
  if {![regexp {"figures": *\{([^\}]*)\}} $report -> figures]} {
    miss "$report_file has no figures"
  }
  foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw clock_power_mw} {
    set values [regexp -all -inline "\"$figure\": *(\[^,\n\]*)" $figures]
    if {[llength $values] != 2 || ![regexp $number [string trim [lindex $values 1]]]} {
      miss "$report_file has no single number for $figure among its figures"
    }
    set reported($figure) [string trim [lindex $values 1]]
  }
  foreach {label part figure} {
    total     total     {$reported(power_mw) - $reported(macro_power_mw)}
    internal  internal  {$reported(internal_power_mw)}
    switching switching {$reported(switching_power_mw)}
    leakage   leakage   {$reported(leakage_power_mw)}
  } {
    set table_mw [expr {1e3 * [dict get $sums $part]}]
    set report_mw [expr $figure]
    set apart [expr {$report_mw == 0 ? ($table_mw == 0 ? 0.0 : 1.0) : abs($table_mw - $report_mw) / abs($report_mw)}]
    lappend compared [list $label $table_mw $report_mw [expr {100.0 * $apart}]]
    if {$apart > 0.001} {
      problem report [format "table %s %.4f mW differs from sign-off's %.4f mW by %.3f%%, limit 0.1%%" \
        $label $table_mw $report_mw [expr {100.0 * $apart}]]
    }
  }
}
stop_on_problems

# one mask bit for each endpoint class, a unit and a stage
set bits 0
proc bit {unit stage} {
  set label [list $unit $stage]
  if {![info exists ::bit_of($label)]} {
    set ::bit_of($label) [expr {1 << $::bits}]
    set ::label_of([expr {1 << $::bits}]) $label
    incr ::bits
  }
  return $::bit_of($label)
}

# first clock gate behind a clock pin, through the tree's buffers and inverters
proc clock_gate {net} {
  if {[info exists ::gate_of($net)]} {
    return $::gate_of($net)
  }
  set ::gate_of($net) ""
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    switch $::kind_of_inst($driver) {
      clock_gates {
        set gate $::name_of($driver)
      }
      flops - macros - ties {}
      default {
        set input [lindex [input_nets $driver] 0]
        if {$input ne ""} {
          set gate [clock_gate $input]
        }
      }
    }
  }
  set ::gate_of($net) $gate
}
proc input_nets {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }
}
proc output_nets {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }
}

# unit and stage of each register and tile
set gated_elsewhere {}
foreach inst [array names kind_of_inst] {
  set name $name_of($inst)
  switch $kind_of_inst($inst) {
    macros {
      set resolved($inst) [list $macro ""]
      continue
    }
    flops {}
    default continue
  }
  set register [regsub {\$.*$} $name ""]
  set unit [first_match $registers $register]
  if {$unit eq ""} {
    problem register "register $name matches no unit"
    continue
  }
  set clock [$inst findITerm CLK]
  set gate ""
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set gate [clock_gate [$clock getNet]]
  }
  if {$gate ne "" && [first_match $registers $gate] ne $unit} {
    lappend gated_elsewhere "$name ($unit) behind $gate ([first_match $registers $gate])"
  }
  set stage ""
  if {$unit eq $staged} {
    if {![regexp $stage_gate $gate -> stage] && ![regexp $stage_valid $register -> stage]} {
      problem stage "register $name of the $unit has no stage (clock gate '$gate')"
      continue
    }
    if {[dict exists $stage_aliases $stage]} {
      set stage [dict get $stage_aliases $stage]
    }
    if {$stage ni $stage_order} {
      problem stage "register $name is in the unknown stage $stage"
      continue
    }
  }
  set resolved($inst) [list $unit $stage]
}
stop_on_problems

# endpoint class of a pin, or 0 where the fanout goes on through the pin's cell
proc pin_bit {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch $::kind_of_inst($inst) {
    flops {
      if {$pin in {SI SE}} {
        return [bit $::scan ""]
      }
      return [bit {*}$::resolved($inst)]
    }
    clock_gates {
      if {$pin eq "SE"} {
        return [bit $::scan ""]
      }
      if {$pin eq "ENA"} {
        return [bit {*}[resolve $inst]]
      }
    }
    macros {
      return [port_bit $::name_of($inst)/$pin "tile pin"]
    }
  }
  return 0
}
proc port_bit {name what} {
  set unit [first_match $::port_groups $name]
  if {$unit eq ""} {
    error "$what $name matches no unit"
  }
  bit $unit ""
}

# endpoint classes in the fanout of a net, as a mask
proc net_reach {net} {
  if {[info exists ::net_mask($net)]} {
    return $::net_mask($net)
  }
  set ::net_mask($net) 0
  set mask 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set mask [expr {$mask | [port_bit [$bterm getName] "output port"]}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [pin_bit $iterm]
    if {$pin == 0} {
      set pin [cell_reach [$iterm getInst]]
    }
    set mask [expr {$mask | $pin}]
  }
  set ::net_mask($net) $mask
}
proc cell_reach {inst} {
  set mask 0
  foreach net [output_nets $inst] {
    set mask [expr {$mask | [net_reach $net]}]
  }
  return $mask
}

# distinct endpoints of each class in the fanout of a cell
proc endpoint_counts {inst} {
  set counts [dict create]
  set queue [output_nets $inst]
  set seen [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr counts [port_bit [$bterm getName] "output port"]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [pin_bit $iterm]
      if {$pin == 0} {
        lappend queue {*}[output_nets [$iterm getInst]]
      } else {
        dict incr counts $pin
      }
    }
  }
  return $counts
}

# A cell whose endpoints lie in one unit belongs to it. One that reaches several goes to the
# unit with more than half of its endpoints, else to the shared group, and its stage follows
# the same rule within the unit. A cell that reaches no endpoint, such as a dummy clock load,
# takes the unit of its driver, and one without a driving cell goes to the unloaded group.
proc resolve {inst} {
  if {[info exists ::resolved($inst)]} {
    return $::resolved($inst)
  }
  set mask [cell_reach $inst]
  if {$mask == 0} {
    set ::assigned_by($inst) driver
    return [set ::resolved($inst) [driver_label $inst]]
  }
  if {($mask & ($mask - 1)) == 0} {
    set ::assigned_by($inst) single
    return [set ::resolved($inst) $::label_of($mask)]
  }
  set units [dict create]
  set stages [dict create]
  set all 0
  dict for {class count} [endpoint_counts $inst] {
    lassign $::label_of($class) unit stage
    dict incr units $unit $count
    dict incr stages [list $unit $stage] $count
    incr all $count
  }
  set unit shared
  set ::assigned_by($inst) shared
  dict for {candidate count} $units {
    if {2 * $count > $all} {
      set unit $candidate
      set ::assigned_by($inst) majority
    }
  }
  foreach candidate $::leading {
    if {[dict exists $units $candidate]} {
      set unit $candidate
      set ::assigned_by($inst) leading
    }
  }
  if {[dict size $units] == 1} {
    set ::assigned_by($inst) single
  }
  set stage ""
  if {$unit eq $::staged} {
    set stage shared
    dict for {class count} $stages {
      if {[lindex $class 0] eq $unit && 2 * $count > [dict get $units $unit]} {
        set stage [lindex $class 1]
      }
    }
  }
  set ::resolved($inst) [list $unit $stage]
}
proc driver_label {inst} {
  foreach net [input_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {$::kind_of_inst($driver) in {flops macros}} {
          return $::resolved($driver)
        }
        return [resolve $driver]
      }
    }
  }
  set ::assigned_by($inst) unloaded
  list unloaded ""
}

interp recursionlimit {} 100000
if {[catch {
  foreach inst [array names kind_of_inst] {
    if {$kind_of_inst($inst) ni {physical flops macros}} {
      resolve $inst
    }
  }
} error]} {
  miss $error
}

# sums by kind, unit, stage and rule
proc add {variable keys watts} {
  upvar $variable table
  set old [expr {[dict exists $table {*}$keys] ? [dict get $table {*}$keys] : {0 0.0 0.0 0.0 0.0}}]
  dict set table {*}$keys [list [expr {[lindex $old 0] + 1}] {*}[lmap a [lrange $old 1 end] b $watts {expr {$a + $b}}]]
}
set by_kind {}
set by_unit {}
set by_unit_kind {}
set by_stage_kind {}
set by_stage {}
set by_rule {}
foreach inst [array names kind_of_inst] {
  set kind $kind_of_inst($inst)
  set watts [lrange $row($name_of($inst)) 1 end]
  add by_kind $kind $watts
  if {$kind eq "physical"} continue
  lassign $resolved($inst) unit stage
  add by_unit [list $unit] $watts
  add by_unit_kind [list $unit $kind] $watts
  if {$stage ne ""} {
    add by_stage [list $stage] $watts
    add by_stage_kind [list $stage $kind] $watts
  }
  if {[info exists assigned_by($inst)]} {
    add by_rule $assigned_by($inst) $watts
  }
}

# report
set all_w [dict get $sums total]
set lines {}
proc line {args} {
  lappend ::lines [join $args ""]
}
proc mw {watts} {
  format %.3f [expr {1e3 * $watts}]
}
proc share {watts} {
  format %.1f%% [expr {$::all_w > 0 ? 100.0 * $watts / $::all_w : 0.0}]
}
proc power_row {label entry} {
  lassign $entry count internal switching leakage total
  line [format "%-20s %7s %9s %9s %9s %9s %7s" $label [commas $count] [mw $internal] [mw $switching] \
    [mw $leakage] [mw $total] [share $total]]
}
set used_kinds [lmap {kind label column cells names} $kinds {
  expr {$kind ne "physical" && [dict exists $by_kind $kind] ? $kind : [continue]}
}]
proc kind_header {first} {
  set text [format "%-20s" $first]
  foreach kind $::used_kinds {
    append text [format " %6s" [dict get $::kind_column $kind]]
  }
  line $text [format " %7s %7s %7s" total share cells]
}
proc kind_row {label totals entry} {
  set text [format "%-20s" $label]
  foreach kind $::used_kinds {
    set value -
    if {[dict exists $totals $kind]} {
      set value [mw [lindex [dict get $totals $kind] 4]]
    }
    append text [format " %6s" $value]
  }
  line $text [format " %7s %7s %7s" [mw [lindex $entry 4]] [share [lindex $entry 4]] [commas [lindex $entry 0]]]
}

set inputs [concat [list $odb_file $table_file] $report_file]
set inputs "[join [lrange $inputs 0 end-1] {, }] and [lindex $inputs end]"
line "Generated by scripts/power_breakdown.tcl from $inputs[expr {$run eq "" ? "" : ", $run"}]."
line ""
line "Power of $level by kind, mW"
line [format "%-20s %7s %9s %9s %9s %9s %7s" kind cells internal switching leakage total share]
set cells_total 0
foreach kind $used_kinds {
  power_row [dict get $kind_label $kind] [dict get $by_kind $kind]
  incr cells_total [lindex [dict get $by_kind $kind] 0]
}
power_row "total" [list $cells_total {*}[dict values $sums]]
line [format "%-20s %7s %9s %9s %9s %9s %7s" "leakage, all cells" "" "" "" [mw [dict get $sums leakage]] \
  [mw [dict get $sums leakage]] [share [dict get $sums leakage]]]
if {[dict exists $by_kind physical]} {
  power_row "physical cells" [dict get $by_kind physical]
}
line "The total leaves out the physical cells (taps, fill and decap), which must draw nothing."

line ""
line "Power of $level by unit and kind, mW"
kind_header unit
foreach unit $unit_order {
  if {[dict exists $by_unit $unit]} {
    kind_row $unit [dict get $by_unit_kind $unit] [dict get $by_unit $unit]
  }
}
set legend [lmap kind $used_kinds {
  expr {[dict get $kind_column $kind] eq [dict get $kind_label $kind] ? [continue] : \
    "[dict get $kind_column $kind] ([dict get $kind_label $kind])"}
}]
line "Columns: [join $legend {, }]."

line ""
line "Power of $level by unit, mW"
line [format "%-20s %7s %9s %9s %9s %9s %7s" unit cells internal switching leakage total share]
foreach unit $unit_order {
  if {[dict exists $by_unit $unit]} {
    power_row $unit [dict get $by_unit $unit]
  }
}

if {[dict size $by_stage]} {
  line ""
  line "Power of the $staged by stage and kind, mW"
  kind_header stage
  foreach stage [concat $stage_order shared] {
    if {[dict exists $by_stage $stage]} {
      kind_row $stage [dict get $by_stage_kind $stage] [dict get $by_stage $stage]
    }
  }
  line "Registers take the stage of their clock gate and valid bits the stage that they name. Other cells"
  line "take the stage of the registers that they reach, as for units, and the share is of the level."
}

line ""
line "Cells assigned through the netlist"
set endpoints [list "register data, enable and clock pins" "clock gate enables" "output ports"]
if {$macro ne ""} {
  lappend endpoints "tile pins"
}
line "Registers go to a unit by name. Every other cell goes to the unit of the endpoints that its output"
line "reaches through logic and buffers ([join [lrange $endpoints 0 end-1] {, }] and [lindex $endpoints end])."
line "Scan inputs and scan enables count for $scan."
foreach {rule text} {
  single   "reach the endpoints of one unit"
  majority "reach several units and go to the one with more than half of their endpoints"
  leading  "reach the tile column and other units and go to the column"
  shared   "reach several units, none with more than half of their endpoints"
  driver   "reach no endpoint and take their driver's unit"
  unloaded "reach no endpoint and have no driving cell"
} {
  if {[dict exists $by_rule $rule]} {
    lassign [dict get $by_rule $rule] count internal switching leakage total
    line [format "%7s cells %8s mW  %s" [commas $count] [mw $total] $text]
  }
}
set unloaded [lsort [lmap inst [array names kind_of_inst] {
  expr {[info exists assigned_by($inst)] && $assigned_by($inst) eq "unloaded" ? $name_of($inst) : [continue]}
}]]
if {[llength $unloaded]} {
  line "Unloaded: [join [lrange $unloaded 0 9] {, }][expr {[llength $unloaded] > 10 ? " and more" : ""}]."
}

line ""
line "Checks"
line "The table has [plural $rows row] and the database [plural $database_count instance], matched by name and cell."
line "Every total_w is the sum of its parts within single precision, and every physical row is zero."
line [format "Table sums: internal %s, switching %s, leakage %s, total %s mW." \
  [mw [dict get $sums internal]] [mw [dict get $sums switching]] [mw [dict get $sums leakage]] [mw $all_w]]
if {$report_file eq ""} {
  line "Not compared with a sign-off report, because none was given."
} else {
  line "Compared with $report_file, where power_mw $reported(power_mw) less macro_power_mw\
    $reported(macro_power_mw) is the power of this level's own cells:"
  foreach entry $compared {
    line [format "  %-10s table %10.4f mW, sign-off %10.4f mW, %.4f%% apart, limit 0.1%%" {*}$entry]
  }
  set clock_w 0.0
  foreach kind {clock_tree clock_gates} {
    if {[dict exists $by_kind $kind]} {
      set clock_w [expr {$clock_w + [lindex [dict get $by_kind $kind] 4]}]
    }
  }
  if {[dict exists $by_kind macros]} {
    set tiles [lindex [dict get $by_kind macros] 0]
    line [format "Sign-off counts the %d hardened tiles as macro_power_mw, %.4f mW, or %.4f mW a tile." \
      $tiles $reported(macro_power_mw) [expr {$reported(macro_power_mw) / $tiles}]]
  }
  line [format "Sign-off's clock group draws %.4f mW, the clock tree and clock gates here %.4f mW (not compared)." \
    $reported(clock_power_mw) [expr {1e3 * $clock_w}]]
}
if {[llength $gated_elsewhere]} {
  line "Registers behind a clock gate of another unit ([llength $gated_elsewhere], not a failure):\
    [join [lrange $gated_elsewhere 0 4] {; }][expr {[llength $gated_elsewhere] > 5 ? ", and more" : ""}]."
} else {
  line "Every register behind a clock gate is in the gate's unit by name."
}

set output [open $::env(SCRIPTS_OUTPUT) w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
puts "PASS $key: [mw $all_w] mW over [plural $cells_total cell], each of a kind and a unit"
