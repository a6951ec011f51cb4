// Drain engine. It reads 512 beats of four words from the copy it was given at start, in fill
// order, into a skid buffer in front of the north port register. A read is issued only when a
// buffer entry is reserved for it, so back-pressure never loses a beat, and the reservation
// returns one cycle after the entry empties. With a round trip of seven cycles from reservation
// to release, eight entries keep one beat per cycle going while fd_drain_ready stays high.
module pmem_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic         start_poly,
  input  logic         start_copy,
  output logic [7:0]   bank_valid,
  output logic [1:0]   bank_macro,
  output logic [7:0]   bank_row,
  input  logic [7:0]   bank_data_valid,
  input  logic [511:0] bank_data,
  output logic [255:0] fd_drain_data,
  output logic         fd_drain_valid,
  input  logic         fd_drain_ready,
  output logic         active,
  output logic         active_poly,
  output logic         active_copy,
  output logic         busy
);

  localparam int DEPTH = 8;
  localparam logic [9:0] BEATS = 10'd512;

  // Read issue
  logic [9:0] issued;
  logic [3:0] reserved;
  logic       pop;
  logic       pop_q;
  logic       issue;
  logic       issue_south;
  logic [2:0] finish;

  assign issue = active && issued != BEATS && (reserved - 4'(pop_q)) < 4'(DEPTH);
  assign issue_south = issued[0] ^ issued[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_poly <= 1'b0;
      active_copy <= 1'b0;
      issued <= '0;
      reserved <= '0;
      pop_q <= 1'b0;
      finish <= '0;
      bank_valid <= '0;
      bank_macro <= '0;
      bank_row <= '0;
    end
    else begin
      pop_q <= pop;
      reserved <= reserved + 4'(issue) - 4'(pop_q);
      finish <= {finish[1:0], issue && issued == BEATS - 10'd1};
      if (start) begin
        active <= 1'b1;
        active_poly <= start_poly;
        active_copy <= start_copy;
        issued <= '0;
      end
      else begin
        issued <= issued + 10'(issue);
        if (finish[2]) begin
          active <= 1'b0;
        end
      end
      for (int b = 0; b < 8; b++) begin
        bank_valid[b] <= issue && issue_south == (b >= 4);
      end
      if (issue) begin
        bank_macro <= {active_poly, active_copy};
        bank_row <= issued[8:1];
      end
    end
  end

  // Returning beat, one bank row at a time
  logic         return_valid;
  logic [255:0] return_data;

  assign return_valid = |bank_data_valid;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign return_data[64*j +: 64] = bank_data_valid[j] ? bank_data[64*j +: 64] : bank_data[64*(j+4) +: 64];
  end

  // Skid buffer entries behind clock gates
  logic [2:0]                write_pointer;
  logic [2:0]                read_pointer;
  logic [3:0]                stored;
  logic                      stored_nonempty;
  logic [DEPTH-1:0][255:0]   entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] value;

    pmem_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (return_valid && write_pointer == 3'(e)),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end
      else begin
        value <= return_data;
      end
    end

    assign entry[e] = value;
  end

  // North port register. fd_drain_ready acts on this register and the buffer read side in
  // the same cycle, since a registered ready could not keep the port at full rate without
  // losing or repeating a beat.
  logic load;
  logic data_valid;
  logic port_clk;

  assign load = fd_drain_ready || !data_valid;
  assign pop = load && stored_nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_nonempty <= 1'b0;
      data_valid <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + 3'(return_valid);
      read_pointer <= read_pointer + 3'(pop);
      stored <= stored + 4'(return_valid) - 4'(pop);
      stored_nonempty <= stored + 4'(return_valid) - 4'(pop) != 4'd0;
      if (load) begin
        data_valid <= stored_nonempty;
      end
    end
  end

  pmem_clock_gate u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .test_mode (test_mode),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      fd_drain_data <= '0;
    end
    else begin
      fd_drain_data <= entry[read_pointer];
    end
  end

  assign fd_drain_valid = data_valid & rst_n;
  assign busy = active || reserved != 4'd0 || data_valid;

endmodule
