# Bank pins, all on the south edge
# The north row of the top uses the bank as drawn (R0) and the south row
# mirrored (MX), so in all eight places these pins face the crossbar band in
# the same west-to-east order. Inputs lie west of the clock in the order the
# data arrives (fill, write-back, read command and pass settings, control),
# outputs east of it (read data, destinations, drain data, status).
set west_groups {
  fill_valid fill_macro fill_row fill_data
  wr_macro wr_lo_valid wr_lo_row wr_lo_data wr_hi_valid wr_hi_row wr_hi_data
  rd_valid rd_kind rd_macro rd_beat rd_pair pass_galois pass_modulus
  drain_valid drain_macro drain_row
  bank_id rst_n test_mode scan_en scan_in
}
set east_groups {
  scan_out
  rd_data_valid rd_data_auto rd_data rd_lo_dest rd_hi_dest
  drain_data_valid drain_data
  pair_busy pair_overflow
}

source $::env(FLOW_COMMON)/pin_row.tcl
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set middle [expr {$width / 2.0}]
place_pin_row $west_groups bottom 1.0 [expr {$middle - 0.5}]
place_pin_at clk bottom $middle
place_pin_row $east_groups bottom [expr {$middle + 0.5}] [expr {$width - 1.0}]
