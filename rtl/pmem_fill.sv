// Fill engine. It takes 512 beats of four words from the north port into the copy it was
// given at start, beat c going to row c/2 of the north or south bank row, and hands that copy
// over as current once the last write is in the macros. fd_fill_ready is a register, and a
// beat taken at the pins is seen here one cycle later through the input register. Its next
// state counts the beat that the pins take in the current cycle (fd_fill_valid at the pin
// with ready), so ready stays high until the 512th beat is taken and never longer.
module pmem_fill (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       start_poly,
  input  logic       start_copy,
  input  logic       beat_valid,
  input  logic       fd_fill_valid,
  output logic       fd_fill_ready,
  output logic [7:0] bank_valid,
  output logic [1:0] bank_macro,
  output logic [7:0] bank_row,
  output logic       active,
  output logic       active_poly,
  output logic       done,
  output logic       done_copy
);

  localparam logic [9:0] BEATS = 10'd512;

  logic       ready_q;
  logic       ready_sent;
  logic       copy_q;
  logic [9:0] count;
  logic [9:0] count_next;
  logic       transfer;
  logic       taking;
  logic       south;
  logic [2:0] finish;

  // A beat is taken when it was valid at the pins while ready was shown there
  assign transfer = active && beat_valid && ready_sent;
  assign count_next = count + 10'(transfer);
  // A beat taken at the pins in this cycle
  assign taking = ready_q && fd_fill_valid;
  assign south = count[0] ^ count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_poly <= 1'b0;
      copy_q <= 1'b0;
      count <= '0;
      ready_q <= 1'b0;
      ready_sent <= 1'b0;
      finish <= '0;
    end
    else begin
      ready_sent <= ready_q;
      finish <= {finish[1:0], transfer && count == BEATS - 10'd1};
      if (start) begin
        active <= 1'b1;
        active_poly <= start_poly;
        copy_q <= start_copy;
        count <= '0;
        ready_q <= 1'b0;
      end
      else begin
        count <= count_next;
        ready_q <= active && !finish[2] && count_next + 10'(taking) < BEATS;
        if (finish[2]) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign fd_fill_ready = ready_q & rst_n;

  // Bank writes, straight from the north input register
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_valid[b] = transfer && south == (b >= 4);
  end

  assign bank_macro = {active_poly, copy_q};
  assign bank_row = count[8:1];

  // The last write enters the bank input registers one cycle after it is taken and is in its
  // macro two cycles after that, when the copy pointer is handed over.
  assign done = finish[2];
  assign done_copy = copy_q;

endmodule
