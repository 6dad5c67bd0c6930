set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# lvt gives the flops and clock buffers, rvt the slack-rich logic; a level may add slvt beforehand
if {![info exists flavors]} {
  set flavors {L R}
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# known library warnings: arcs that differ between corners, and timing groups on outputs
suppress_message STA 1111
suppress_message STA 1212

# slow corner for setup, fast corner for hold; a timing view is written with its own corner alone
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor $flavors {
    set libdir $platform/lib/NLDM
    foreach lib [list \
        asap7sc7p5t_AO_${flavor}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavor}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavor}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavor}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavor}VT_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $libdir/$lib
    }
  }
}

# the small cells crowd the pins, DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# the fast rvt library splits these cells' arcs by unateness, so its corners disagree on them
lappend dont_use XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R HAxp5_ASAP7_75t_R

# each stage reads the netlist or the previous stage's database
proc load_design {input top} {
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $top
  } else {
    read_db $input
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}
