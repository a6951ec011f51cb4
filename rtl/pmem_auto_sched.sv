// Automorphism schedule. We find h = g^-1 mod 8192 one bit per cycle: with x = 1 and
// r = g*x at the start, bit i of x is set whenever bit i of r is, which adds g << i to r and
// clears that bit, so r ends at 1. From E = ((h-1)/2) mod 1024 and its trailing zeros v
// (C = 2^v chains) we set the per-beat step, the chain-group mask and the four column start
// values, and then step the pair indices m_c once for every beat the sequencer loads. The
// first pair is ready a fixed fourteen cycles after start.
module pmem_auto_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] galois,
  output logic        ready,
  input  logic        advance,
  output logic [39:0] pair
);

  localparam logic [3:0] LAST_PHASE = 4'd12;

  // Phase counter: twelve bit steps, then the schedule
  logic [3:0] phase;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      running <= 1'b0;
    end
    else if (start) begin
      phase <= '0;
      running <= 1'b1;
    end
    else if (running) begin
      phase <= phase + 4'd1;
      running <= phase != LAST_PHASE;
    end
  end

  // Inverse
  logic [12:0] inverse_q;
  logic [12:0] residue_q;
  logic [12:0] shifted_q;
  logic [12:0] bit_q;
  logic        take;

  assign take = |(residue_q & bit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_q <= '0;
      residue_q <= '0;
      shifted_q <= '0;
      bit_q <= '0;
    end
    else if (start) begin
      inverse_q <= 13'd1;
      residue_q <= galois;
      shifted_q <= {galois[11:0], 1'b0};
      bit_q <= 13'd2;
    end
    else if (running && phase != LAST_PHASE) begin
      if (take) begin
        inverse_q <= inverse_q | bit_q;
        residue_q <= residue_q + shifted_q;
      end
      shifted_q <= {shifted_q[11:0], 1'b0};
      bit_q <= {bit_q[11:0], 1'b0};
    end
  end

  // Chain structure from E
  logic [9:0] step_e;
  logic [3:0] zeros;
  logic [9:0] step;
  logic [9:0] mask;
  logic [1:0] slot;
  logic [9:0] start_value [4];

  assign step_e = inverse_q[10:1];

  always_comb begin
    zeros = 4'd10;
    for (int i = 9; i >= 0; i--) begin
      if (step_e[i]) begin
        zeros = 4'(i);
      end
    end
  end

  always_comb begin
    case (zeros)
      4'd0: step = {step_e[7:0], 2'b00};
      4'd1: step = {step_e[8:0], 1'b0};
      default: step = step_e;
    endcase
    mask = 10'h3ff >> zeros;
    for (int c = 0; c < 4; c++) begin
      slot = 2'(c) * step_e[1:0];
      if (zeros == 4'd0) begin
        case (slot)
          2'd0: start_value[c] = 10'd0;
          2'd1: start_value[c] = step_e;
          2'd2: start_value[c] = {step_e[8:0], 1'b0};
          default: start_value[c] = step_e + {step_e[8:0], 1'b0};
        endcase
      end
      else if (zeros == 4'd1) begin
        start_value[c] = 10'(c % 2) + (c >= 2 ? step_e : 10'd0);
      end
      else begin
        start_value[c] = 10'(c);
      end
    end
  end

  // Pair indices of the next beat. The wrap of the following step is prepared one beat
  // ahead, so each update is a single add.
  logic [9:0] step_q;
  logic [9:0] step_wrap_q;
  logic [9:0] mask_q;
  logic [8:0] beat_q;
  logic       wrap_q;
  logic [9:0] pair_q [4];
  logic [8:0] beat_next;
  logic [9:0] beat_after;

  assign beat_next = beat_q + 9'd1;
  assign beat_after = {1'b0, beat_next} + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      step_q <= '0;
      step_wrap_q <= '0;
      mask_q <= '0;
      beat_q <= '0;
      wrap_q <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        pair_q[c] <= '0;
      end
    end
    else begin
      ready <= running && phase == LAST_PHASE;
      if (running && phase == LAST_PHASE) begin
        step_q <= step;
        step_wrap_q <= step + 10'd4;
        mask_q <= mask;
        beat_q <= '0;
        wrap_q <= (mask & 10'd1) == 10'd0;
        for (int c = 0; c < 4; c++) begin
          pair_q[c] <= start_value[c];
        end
      end
      else if (advance) begin
        beat_q <= beat_next;
        wrap_q <= (beat_after & mask_q) == 10'd0;
        for (int c = 0; c < 4; c++) begin
          pair_q[c] <= pair_q[c] + (wrap_q ? step_wrap_q : step_q);
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_pair
    assign pair[10*c +: 10] = pair_q[c];
  end

endmodule
