# Top pins
# South edge: the butterfly lanes under the bank columns that feed them
# (lanes 2c and 2c+1 under column c), read data west of write-back data,
# and the lane handshakes in the middle.
# North edge: fill and drain lane j over column j. West edge, across the
# band: test and APB below the core clock, the command port above it.
source $::env(FLOW_COMMON)/pin_row.tcl
source $::env(TOP_FLOW)/bank_grid.tcl

# Bank columns and the band as the banks will be placed
set columns {}
foreach index {0 1 2 3} {
  lassign [bank_place $index] x y orient width height
  lappend columns [list $x [expr {$x + $width}]]
  set band_high $y
}
lassign [bank_place 4] x y orient width height
set band_low [expr {$y + $height}]

# Butterfly and fill/drain lanes, with each bank's scan pass-through in the
# middle of its column, straight across the edge strip from the bank's own
# scan pins, which sit in the middle of its band-facing edge
foreach column {0 1 2 3} span $columns {
  lassign $span west east
  set middle [expr {($west + $east) / 2.0}]
  set low [expr {128 * $column}]
  set high [expr {$low + 127}]
  place_pin_row [list "bf_rd_data\[$high:$low\]"] bottom [expr {$west + 0.5}] [expr {$middle - 0.75}]
  place_pin_row [list "bf_wb_data\[$high:$low\]"] bottom [expr {$middle + 0.75}] [expr {$east - 0.5}]
  set low [expr {64 * $column}]
  set high [expr {$low + 63}]
  place_pin_row [list "fd_fill_data\[$high:$low\]"] top [expr {$west + 0.5}] [expr {$middle - 0.75}]
  place_pin_row [list "fd_drain_data\[$high:$low\]"] top [expr {$middle + 0.75}] [expr {$east - 0.5}]
  set north [expr {$column + 2}]
  set south [expr {$column + 6}]
  place_pin_at "scan_in\[$north\]" top [expr {$middle - 0.25}]
  place_pin_at "scan_out\[$north\]" top [expr {$middle + 0.25}]
  place_pin_at "scan_in\[$south\]" bottom [expr {$middle - 0.25}]
  place_pin_at "scan_out\[$south\]" bottom [expr {$middle + 0.25}]
}

# Lane handshakes in the gap between columns 1 and 2, the middle of the
# eight banks whose data they qualify
set gap_west [lindex $columns 1 1]
set gap_east [lindex $columns 2 0]
place_pin_row {bf_rd_valid bf_wb_valid} bottom [expr {$gap_west + 1.0}] [expr {$gap_east - 1.0}]
place_pin_row {fd_fill_valid fd_fill_ready fd_drain_valid fd_drain_ready} top \
  [expr {$gap_west + 1.0}] [expr {$gap_east - 1.0}]

# West edge across the band, clock in the middle
set middle [expr {($band_low + $band_high) / 2.0}]
place_pin_row {scan_in[1:0] scan_out[1:0] scan_en test_mode presetn pclk apb_psel apb_penable apb_pwrite
  apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr rst_n} \
  left [expr {$band_low + 1.0}] [expr {$middle - 0.5}]
place_pin_at clk left $middle
place_pin_row {seq_valid seq_ready seq_cmd} left [expr {$middle + 0.5}] [expr {$band_high - 1.0}]
