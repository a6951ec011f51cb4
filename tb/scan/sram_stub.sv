// Behavioural 256 x 64 SRAM for netlist and four-state runs, with the platform's pins and plain writes

`timescale 1ns/10ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Read data changes 10 ps after the edge. The netlist's clock tree has no
  // delay here, so a flop behind more buffers than the macro would otherwise
  // see the new word in the same edge.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= #0.01 $isunknown(addr_in) ? 'x : memory[addr_in];
    end
    else begin
      rd_out <= #0.01 'x;
    end
  end

endmodule
