# a copy of the tile's database in which the synthesized nets have other names than in its netlist
read_db $::env(SCRIPTS_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[regexp {^_[0-9]+_$} [$net getName]]} {
    $net rename renamed[$net getName]
    incr renamed
  }
}
puts "renamed $renamed of [llength [$block getNets]] nets"
write_db $::env(SCRIPTS_OUTPUT)
