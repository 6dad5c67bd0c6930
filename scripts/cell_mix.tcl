set level $::env(SCRIPTS_LEVEL)
set hold_pattern $::env(SCRIPTS_HOLD_PATTERN)
if {![file exists $::env(SCRIPTS_ODB)]} {
  puts "MISS cell_mix_$level: $::env(SCRIPTS_ODB) does not exist"
  exit 1
}
read_db $::env(SCRIPTS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "note $level from $::env(SCRIPTS_ODB)"

# Taps, fill, decap and antenna diodes have no function and count neither as cells nor as area.
# The hold buffers are the cells that repair_timing -hold named after its own prefix.
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set blocks {}
set taps 0
set fill 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
    } else {
      incr fill
    }
    continue
  }
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  # the tree builder names its buffers clkbuf*, delaybuf* and clkload*; the flows add clock_root, clkdelay* and clk_*
  if {[regexp {^(clkbuf|clkload|delaybuf|clkdelay|clock_root|clk_trunk_|clk_strip_delay_)} [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  puts "MISS cell_mix_$level: no cells in $::env(SCRIPTS_ODB)"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set counts [open $::env(SCRIPTS_COUNTS) w]
puts $counts "cells $cells slvt $slvt area_um2 $area hold_cells $hold_cells hold_area_um2 $hold_area"
close $counts

set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "figure %s_cells %d" $level $cells]
puts [format "figure %s_cell_area_um2 %.1f" $level $area]
puts [format "figure %s_clock_tree_cells %d" $level $clock_buffers]
puts [format "figure %s_taps %d" $level $taps]
puts [format "figure %s_fill_and_decap %d" $level $fill]
puts [format "figure %s_hold_buffers %d" $level $hold_cells]
puts [format "figure %s_hold_buffer_area_pct %.2f" $level $hold_pct]
puts [format "figure %s_slvt_cells %d" $level $slvt]
puts [format "figure %s_slvt_pct %.2f" $level $slvt_pct]
if {![dict size $blocks]} {
  puts [format "figure %s_utilization_pct %.1f" $level [expr {100.0 * $area / $core_area}]]
}

set misses {}
if {$hold_pct >= 8.0} {
  lappend misses [format "hold buffers %.2f%% of cell area (%d cells, %.1f um2), limit under 8%%" \
    $hold_pct $hold_cells $hold_area]
}
if {$slvt_pct > 32.0} {
  lappend misses [format "SLVT %.2f%% of cells (%d of %d), limit 32%%" $slvt_pct $slvt $cells]
}

# the whole design, with each hardened block counted once for every instance
if {[dict size $blocks]} {
  set total_cells $cells
  set total_slvt $slvt
  dict for {name count} $blocks {
    set file [string map [list %s $name] $::env(SCRIPTS_BLOCK_COUNTS)]
    if {![file exists $file]} {
      puts "MISS cell_mix_$level: no cell counts of $name ($file); run the tile's check first"
      exit 1
    }
    set numbers [open $file]
    set figures [read $numbers]
    close $numbers
    set total_cells [expr {$total_cells + $count * [dict get $figures cells]}]
    set total_slvt [expr {$total_slvt + $count * [dict get $figures slvt]}]
    puts "note $count instances of $name, counted from $file"
  }
  set total_pct [expr {100.0 * $total_slvt / $total_cells}]
  puts [format "figure design_cells %d" $total_cells]
  puts [format "figure design_slvt_pct %.2f" $total_pct]
  if {$total_pct > 32.0} {
    lappend misses [format "SLVT %.2f%% of the design's %d cells, limit 32%%" $total_pct $total_cells]
  }
}

if {[llength $misses]} {
  puts "MISS cell_mix_$level: [join $misses {; }]"
  exit 1
}
puts [format "PASS cell_mix_%s: hold buffers %.2f%% of cell area, SLVT %.2f%% of cells" $level $hold_pct $slvt_pct]
