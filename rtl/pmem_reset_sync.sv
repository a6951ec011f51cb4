// Reset synchronizer: two flops of its own clock, for the fall of the reset as for its rise.
// The output is a register of that clock, so the synchronous resets and the output masks
// behind it are timed paths and change only at its rising edge.
module pmem_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n;
    rst_sync_n <= stage;
  end

endmodule
