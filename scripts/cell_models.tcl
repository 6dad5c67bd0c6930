yosys -import

# behaviour of every kit cell, from its Liberty function
foreach lib $::env(SCRIPTS_LIBERTY) {
  read_liberty -ignore_miss_func -ignore_miss_data_latch $lib
}
write_verilog -noattr $::env(SCRIPTS_MODELS)

# the clock gates, which read_liberty leaves out, after the model of ICGx1_ASAP7_75t_L
set template [open scripts/icg_model.v]
set model [read $template]
close $template
set models [open $::env(SCRIPTS_MODELS) a]
foreach lib $::env(SCRIPTS_LIBERTY) {
  if {![string match *_SEQ_* [file tail $lib]]} continue
  set liberty [open $lib]
  foreach cell [lsort -unique [regexp -all -inline {cell \((ICG\w+)\)} [read $liberty]]] {
    if {[string match ICG* $cell]} {
      puts $models [string map [list ICGx1_ASAP7_75t_L $cell] $model]
    }
  }
  close $liberty
}
close $models
