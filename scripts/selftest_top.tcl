# a copy of the top's database with one defect
read_db $::env(SCRIPTS_ODB)
set block [ord::get_db_block]

switch $::env(SCRIPTS_DEFECT) {
  buffer {
    # a buffer between tile 1's n_fwd_valid and tile 2's s_fwd_valid
    set north_pin [[$block findInst u_tile_02] findITerm s_fwd_valid]
    set net [$north_pin getNet]
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] selftest_channel_buffer]
    set tail [odb::dbNet_create $block selftest_channel_net]
    $north_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tail
    $north_pin connect $tail
    puts "buffer on [$net getName] before u_tile_02/s_fwd_valid"
  }
  swap {
    # in_data[0] and in_data[1] change places on the south edge
    set first [lindex [[$block findBTerm {in_data[0]}] getBPins] 0]
    set second [lindex [[$block findBTerm {in_data[1]}] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
    set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
    odb::dbBox_destroy $first_box
    odb::dbBox_destroy $second_box
    odb::dbBox_create $first {*}$second_shape
    odb::dbBox_create $second {*}$first_shape
    puts "in_data\[0\] and in_data\[1\] swapped"
  }
}
write_db $::env(SCRIPTS_OUTPUT)
