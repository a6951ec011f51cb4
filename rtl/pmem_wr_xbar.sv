// Write crossbar from the south lanes and the automorphism loop to the banks, with separate
// low and high selects, and the band register behind it. Forward write-backs give bank j the
// whole lane j ^ 4*[n>=128]. Inverse write-backs give bank j of column c the slots 4c+s (low)
// and 4c+2+s (high), where s is 0 for the top bank of the column and 1 for the bottom one.
// Automorphism halves come from the bank outputs, each to the bank of its destination word.
module pmem_wr_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [511:0] writeback_data,
  input  logic         write_valid,
  input  logic         write_inverse,
  input  logic         write_odd,
  input  logic         write_upper,
  input  logic [1:0]   write_macro,
  input  logic [63:0]  write_row,
  input  logic [7:0]   auto_valid,
  input  logic [511:0] auto_data,
  input  logic [87:0]  auto_lo_dest,
  input  logic [87:0]  auto_hi_dest,
  input  logic [1:0]   auto_macro,
  output logic [1:0]   wr_macro,
  output logic [7:0]   wr_lo_valid,
  output logic [7:0]   wr_hi_valid,
  output logic [63:0]  wr_lo_row,
  output logic [63:0]  wr_hi_row,
  output logic [255:0] wr_lo_data,
  output logic [255:0] wr_hi_data
);

  import pmem_pkg::*;

  // Destination bank of every automorphism half
  logic [7:0][2:0] lo_bank;
  logic [7:0][2:0] hi_bank;

  for (genvar b = 0; b < 8; b++) begin : g_source
    assign lo_bank[b] = word_bank(auto_lo_dest[11*b +: 11]);
    assign hi_bank[b] = word_bank(auto_hi_dest[11*b +: 11]);
  end

  // Per destination bank
  logic [7:0]  lo_valid_next;
  logic [7:0]  hi_valid_next;
  logic [63:0] lo_row_next;
  logic [63:0] hi_row_next;
  logic [255:0] lo_data_next;
  logic [255:0] hi_data_next;

  for (genvar j = 0; j < 8; j++) begin : g_bank
    localparam int COLUMN = j % 4;
    localparam int TOP_SIDE = j / 4;
    localparam int DIRECT = 64 * j;
    localparam int ROTATED = 64 * (j ^ 4);
    localparam int LOW_LANE = 64 * (2 * COLUMN);
    localparam int HIGH_LANE = 64 * (2 * COLUMN + 1);

    logic        bottom;
    logic [31:0] forward_lo;
    logic [31:0] forward_hi;
    logic [31:0] inverse_lo;
    logic [31:0] inverse_hi;
    logic [7:0]  lo_hit;
    logic [7:0]  hi_hit;
    logic [31:0] loop_lo;
    logic [31:0] loop_hi;
    logic [7:0]  loop_lo_row;
    logic [7:0]  loop_hi_row;

    // NTT write-back
    assign bottom = write_odd != (TOP_SIDE == 1);
    assign forward_lo = write_upper ? writeback_data[ROTATED +: 32] : writeback_data[DIRECT +: 32];
    assign forward_hi = write_upper ? writeback_data[ROTATED + 32 +: 32] : writeback_data[DIRECT + 32 +: 32];
    assign inverse_lo = bottom ? writeback_data[LOW_LANE + 32 +: 32] : writeback_data[LOW_LANE +: 32];
    assign inverse_hi = bottom ? writeback_data[HIGH_LANE + 32 +: 32] : writeback_data[HIGH_LANE +: 32];

    // Automorphism loop
    always_comb begin
      loop_lo = '0;
      loop_hi = '0;
      loop_lo_row = '0;
      loop_hi_row = '0;
      for (int b = 0; b < 8; b++) begin
        lo_hit[b] = auto_valid[b] && lo_bank[b] == 3'(j);
        hi_hit[b] = auto_valid[b] && hi_bank[b] == 3'(j);
        loop_lo = loop_lo | ({32{lo_hit[b]}} & auto_data[64*b +: 32]);
        loop_hi = loop_hi | ({32{hi_hit[b]}} & auto_data[64*b + 32 +: 32]);
        loop_lo_row = loop_lo_row | ({8{lo_hit[b]}} & auto_lo_dest[11*b + 3 +: 8]);
        loop_hi_row = loop_hi_row | ({8{hi_hit[b]}} & auto_hi_dest[11*b + 3 +: 8]);
      end
    end

    // NTT write-backs and automorphism beats never overlap, because every boundary with an
    // automorphism pass waits until the earlier writes are in the macros.
    assign lo_valid_next[j] = write_valid || |lo_hit;
    assign hi_valid_next[j] = write_valid || |hi_hit;
    assign lo_row_next[8*j +: 8] = write_valid ? write_row[8*j +: 8] : loop_lo_row;
    assign hi_row_next[8*j +: 8] = write_valid ? write_row[8*j +: 8] : loop_hi_row;
    assign lo_data_next[32*j +: 32] = write_valid ? (write_inverse ? inverse_lo : forward_lo) : loop_lo;
    assign hi_data_next[32*j +: 32] = write_valid ? (write_inverse ? inverse_hi : forward_hi) : loop_hi;
  end

  // Band register
  logic band_enable;
  logic band_clk;

  assign band_enable = write_valid || |auto_valid;

  pmem_clock_gate u_band_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (band_enable),
    .test_mode (test_mode),
    .gclk      (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (!rst_n) begin
      wr_macro <= '0;
      wr_lo_row <= '0;
      wr_hi_row <= '0;
      wr_lo_data <= '0;
      wr_hi_data <= '0;
    end
    else begin
      wr_macro <= write_valid ? write_macro : auto_macro;
      wr_lo_row <= lo_row_next;
      wr_hi_row <= hi_row_next;
      wr_lo_data <= lo_data_next;
      wr_hi_data <= hi_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_lo_valid <= '0;
      wr_hi_valid <= '0;
    end
    else begin
      wr_lo_valid <= lo_valid_next;
      wr_hi_valid <= hi_valid_next;
    end
  end

endmodule
