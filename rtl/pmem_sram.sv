// One 256 x 64 coefficient macro behind its own clock gate
module pmem_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro's clock pin draws its full energy on every edge, enabled or
  // not, so the clock reaches it only in cycles with ce high.
  logic macro_clk;

  pmem_clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ce),
    .test_mode (test_mode),
    .gclk      (macro_clk)
  );

  // Read data is valid only in the cycle after a read with ce high
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
