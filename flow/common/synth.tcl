yosys -import

set top $::env(FLOW_TOP)
set netlist $::env(FLOW_NETLIST)
set reports $::env(FLOW_REPORTS)
set period_ps $::env(FLOW_PERIOD_PS)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, lvt first
set flavors {LVT RVT}
set libs {}
foreach vt $flavors {
  lappend libs \
    $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# DFFHQx4 has no scan twin, and the small cells crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# the fast rvt library splits these cells' arcs by unateness, so its corners disagree
lappend dont_use XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R HAxp5_ASAP7_75t_R
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells stay black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $top {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# Booth encoding placed the tile slower (-121 ps against -29 ps at the slow corner), so the
# multipliers stay plain. ABC leaves the kit's full adders out, having two outputs.
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# register names follow their output wires; Tcl has a rename of its own
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# map for delay at the slow corner, each output loaded by four buffer inputs
set constraints [file join [file dirname $netlist] abc.constr]
set constraints_file [open $constraints w]
puts $constraints_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints_file "set_load 3.898"
close $constraints_file
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
setundef -zero

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist

# cell counts
tee -o $reports/synth_stat.txt stat {*}$liberty_args
proc count_cells {args} {
  set line [tee -q -s result.string select -count {*}$args]
  return [lindex $line 0]
}
set all_cells [count_cells t:*]
set support_cells [count_cells t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_* t:TIE*_ASAP7_75t_* %u %u]
set flops [count_cells t:DFF*_ASAP7_75t_*]
set report [open $reports/synth_stat.txt a]
puts $report "cells $all_cells"
puts $report "cells_less_buffers_and_ties [expr {$all_cells - $support_cells}]"
puts $report "flops $flops"
foreach {flavor suffix} {lvt L rvt R slvt SL} {
  puts $report "${flavor}_cells [count_cells t:*_ASAP7_75t_$suffix]"
}
close $report
