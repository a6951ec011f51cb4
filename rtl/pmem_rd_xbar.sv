// Read crossbar from the bank outputs to the eight south lanes, at half-word grain, and the
// band lane register behind it. Forward beats give lane 2c+h the half h of column c's top
// and bottom words (slots 4c = T.lo, 4c+1 = B.lo, 4c+2 = T.hi, 4c+3 = B.hi, with T the bank
// 4*(n%2)+c and B = T^4). Inverse beats give lane p the whole word of bank p ^ 4*[n>=128].
module pmem_rd_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         select_valid,
  input  logic         select_inverse,
  input  logic         select_odd,
  input  logic         select_upper,
  input  logic [511:0] bank_data,
  output logic         lane_valid,
  output logic [511:0] lane_data
);

  // Lane selects
  logic [511:0] lane_next;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    localparam int COLUMN = p / 2;
    localparam int HALF = p % 2;
    localparam int NORTH = 64 * COLUMN + 32 * HALF;
    localparam int SOUTH = 64 * (COLUMN + 4) + 32 * HALF;
    localparam int DIRECT = 64 * p;
    localparam int ROTATED = 64 * (p ^ 4);

    logic [31:0] forward_lo;
    logic [31:0] forward_hi;
    logic [63:0] inverse_word;

    assign forward_lo = select_odd ? bank_data[SOUTH +: 32] : bank_data[NORTH +: 32];
    assign forward_hi = select_odd ? bank_data[NORTH +: 32] : bank_data[SOUTH +: 32];
    assign inverse_word = select_upper ? bank_data[ROTATED +: 64] : bank_data[DIRECT +: 64];
    assign lane_next[64*p +: 64] = select_inverse ? inverse_word : {forward_hi, forward_lo};
  end

  // Band lane register
  logic lane_clk;

  pmem_clock_gate u_lane_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (select_valid),
    .test_mode (test_mode),
    .gclk      (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_data <= '0;
    end
    else begin
      lane_data <= lane_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end
    else begin
      lane_valid <= select_valid;
    end
  end

endmodule
