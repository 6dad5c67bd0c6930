yosys -import

# the tiles stay black boxes at this level, so a first read of the tile's
# rtl, with the kit's clock gate cells, keeps only its ports
foreach flavor {LVT RVT} {
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
read_slang --top mrs_tile {*}$::env(FLOW_TILE_RTL)
blackbox mrs_tile
delete =* =mrs_tile %d

source [file join [file dirname [info script]] .. common synth.tcl]
