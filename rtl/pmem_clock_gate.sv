// Clock gate around the kit's integrated clock-gating cell
module pmem_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  // Open the gate during reset so that gated registers see their reset edges
  logic gate_enable;
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
