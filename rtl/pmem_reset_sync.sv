// Reset synchronizer: asserts at once, releases after two flops of its own clock
module pmem_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end
    else begin
      stage <= 1'b1;
      rst_sync_n <= stage;
    end
  end

endmodule
