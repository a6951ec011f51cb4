// Command port, decoder and copy ownership. The port head is sampled into the peek register
// every cycle and decoded in the next, and seq_ready (a register) is raised only in the cycle
// that lets the decoded command start with its fixed latency, so the decision is taken one
// cycle ahead from registered state. The unit owns the copy pointers and applies the
// interlocks between compute passes, fill and drain on each polynomial.
module pmem_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] seq_cmd,
  input  logic        seq_valid,
  output logic        seq_ready,
  input  logic [31:0] modulus0,
  input  logic [31:0] modulus1,
  input  logic        layout_write,
  input  logic [1:0]  layout_data,
  output logic [1:0]  layout,
  output logic        bad_command,
  output logic [31:0] peek_word,
  output logic        layout_refused,
  output logic [3:0]  status,
  output logic        pass_start,
  output logic [1:0]  pass_kind,
  output logic        pass_poly,
  output logic [12:0] pass_galois,
  output logic [31:0] pass_modulus,
  input  logic        flip,
  input  logic        flip_poly,
  input  logic        slot_free,
  input  logic [9:0]  writeback_late,
  input  logic        writeback_taken,
  input  logic        compute_busy,
  output logic        fill_start,
  output logic        fill_poly,
  output logic        fill_copy,
  input  logic        fill_active,
  input  logic        fill_active_poly,
  input  logic        fill_done,
  input  logic        fill_done_copy,
  output logic        drain_start,
  output logic        drain_poly,
  output logic        drain_copy,
  input  logic        drain_active,
  input  logic        drain_active_poly,
  input  logic        drain_active_copy,
  input  logic        drain_busy
);

  import pmem_pkg::*;

  localparam logic [9:0] GATE_LIMIT = 10'(PAIR_DEPTH);

  logic ready_q;

  // Peek register. The sample taken in an accept cycle is the accepted command itself.
  logic        peek_valid;
  logic [3:0]  peek_opcode;
  logic        peek_poly;
  logic [3:0]  peek_stage;
  logic [12:0] peek_galois;
  logic [9:0]  peek_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
      peek_opcode <= '0;
      peek_poly <= 1'b0;
      peek_stage <= '0;
      peek_galois <= '0;
      peek_other <= '0;
    end
    else begin
      peek_valid <= seq_valid && !ready_q;
      peek_opcode <= seq_cmd[3:0];
      peek_poly <= seq_cmd[4];
      peek_stage <= seq_cmd[11:8];
      peek_galois <= seq_cmd[28:16];
      peek_other <= {seq_cmd[31:29], seq_cmd[15:12], seq_cmd[7:5]};
    end
  end

  // Low command word for ERROR_CMD
  assign peek_word = {peek_other[9:7], peek_galois, peek_other[6:3], peek_stage, peek_other[2:0], peek_poly, peek_opcode};

  // Decode
  logic stage_ok;
  logic is_forward;
  logic is_inverse;
  logic is_auto;
  logic is_fill;
  logic is_drain;

  assign stage_ok = peek_stage >= 4'd1 && peek_stage <= 4'd12;
  assign is_forward = peek_opcode == OP_FORWARD && stage_ok;
  assign is_inverse = peek_opcode == OP_INVERSE && stage_ok;
  assign is_auto = peek_opcode == OP_AUTO && peek_galois[0];
  assign is_fill = peek_opcode == OP_FILL;
  assign is_drain = peek_opcode == OP_DRAIN;

  logic        decode_valid;
  logic        decode_bad;
  logic        decode_ntt;
  logic        decode_auto;
  logic        decode_fill;
  logic        decode_drain;
  logic [1:0]  decode_kind;
  logic        decode_poly;
  logic [12:0] decode_galois;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_bad <= 1'b0;
      decode_ntt <= 1'b0;
      decode_auto <= 1'b0;
      decode_fill <= 1'b0;
      decode_drain <= 1'b0;
      decode_kind <= KIND_FORWARD;
      decode_poly <= 1'b0;
      decode_galois <= '0;
    end
    else begin
      decode_valid <= peek_valid && !ready_q;
      decode_bad <= !(is_forward || is_inverse || is_auto || is_fill || is_drain);
      decode_ntt <= is_forward || is_inverse;
      decode_auto <= is_auto;
      decode_fill <= is_fill;
      decode_drain <= is_drain;
      decode_kind <= is_auto ? KIND_AUTO : (is_inverse ? KIND_INVERSE : KIND_FORWARD);
      decode_poly <= peek_poly;
      decode_galois <= peek_galois;
    end
  end

  // Last accepted compute pass. Compute activity in flight always belongs to its polynomial,
  // because a pass on the other polynomial waits until those writes are in the macros.
  logic last_ntt;
  logic last_poly;
  logic compute_here;
  logic fill_here;
  logic drain_here;
  logic drain_blocks_fill;

  assign compute_here = compute_busy && last_poly == decode_poly;
  assign fill_here = fill_active && fill_active_poly == decode_poly;
  assign drain_here = drain_active && drain_active_poly == decode_poly;
  assign drain_blocks_fill = drain_here && drain_active_copy != layout[decode_poly];

  // Exact gate: write-backs still due at the bank input registers when the new pass reads
  // first, with the one taken in this cycle already counted as early.
  logic gate_open;

  assign gate_open = writeback_late <= GATE_LIMIT || (writeback_late == GATE_LIMIT + 10'd1 && writeback_taken);

  // Start conditions
  logic chain;
  logic ntt_start_ok;
  logic auto_start_ok;
  logic fill_start_ok;
  logic drain_start_ok;
  logic start_ok;

  assign chain = last_ntt && last_poly == decode_poly;
  assign ntt_start_ok = !fill_here && !drain_here && (chain ? (slot_free && gate_open) : !compute_busy);
  assign auto_start_ok = !fill_here && !drain_here && !compute_busy;
  assign fill_start_ok = !fill_active && !compute_here && !drain_blocks_fill;
  assign drain_start_ok = !drain_active && !compute_here && !fill_here;

  always_comb begin
    start_ok = decode_bad;
    if (decode_ntt) begin
      start_ok = ntt_start_ok;
    end
    if (decode_auto) begin
      start_ok = auto_start_ok;
    end
    if (decode_fill) begin
      start_ok = fill_start_ok;
    end
    if (decode_drain) begin
      start_ok = drain_start_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= decode_valid && !ready_q && start_ok;
    end
  end

  assign seq_ready = ready_q & rst_n;

  // Accept
  logic accept_compute;
  logic accept_fill;
  logic accept_drain;

  assign accept_compute = ready_q && (decode_ntt || decode_auto);
  assign accept_fill = ready_q && decode_fill;
  assign accept_drain = ready_q && decode_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_kind <= KIND_FORWARD;
      pass_poly <= 1'b0;
      pass_galois <= '0;
      pass_modulus <= '0;
      fill_start <= 1'b0;
      fill_poly <= 1'b0;
      fill_copy <= 1'b0;
      drain_start <= 1'b0;
      drain_poly <= 1'b0;
      drain_copy <= 1'b0;
      bad_command <= 1'b0;
      last_ntt <= 1'b0;
      last_poly <= 1'b0;
    end
    else begin
      pass_start <= accept_compute;
      fill_start <= accept_fill;
      drain_start <= accept_drain;
      bad_command <= ready_q && decode_bad;
      if (accept_compute) begin
        pass_kind <= decode_kind;
        pass_poly <= decode_poly;
        pass_galois <= decode_galois;
        pass_modulus <= decode_poly ? modulus1 : modulus0;
        last_ntt <= decode_ntt;
        last_poly <= decode_poly;
      end
      if (accept_fill) begin
        fill_poly <= decode_poly;
        fill_copy <= !layout[decode_poly];
      end
      if (accept_drain) begin
        drain_poly <= decode_poly;
        drain_copy <= layout[decode_poly];
      end
    end
  end

  // Copy pointers. A layout bit changes only while its polynomial is idle, counting commands
  // between accept and the start of their engine.
  logic [1:0] idle;
  logic [1:0] layout_next;
  logic [1:0] refused;

  always_comb begin
    layout_next = layout;
    refused = '0;
    for (int p = 0; p < 2; p++) begin
      idle[p] = 1'b1;
      if (compute_busy && last_poly == 1'(p)) begin
        idle[p] = 1'b0;
      end
      if (fill_active && fill_active_poly == 1'(p)) begin
        idle[p] = 1'b0;
      end
      if (drain_active && drain_active_poly == 1'(p)) begin
        idle[p] = 1'b0;
      end
      if (ready_q && !decode_bad && decode_poly == 1'(p)) begin
        idle[p] = 1'b0;
      end
      if (pass_start && pass_poly == 1'(p)) begin
        idle[p] = 1'b0;
      end
      if (fill_start && fill_poly == 1'(p)) begin
        idle[p] = 1'b0;
      end
      if (drain_start && drain_poly == 1'(p)) begin
        idle[p] = 1'b0;
      end
      if (layout_write && layout_data[p] != layout[p]) begin
        if (idle[p]) begin
          layout_next[p] = layout_data[p];
        end
        else begin
          refused[p] = 1'b1;
        end
      end
    end
    if (flip) begin
      layout_next[flip_poly] = !layout[flip_poly];
    end
    if (fill_done) begin
      layout_next[fill_active_poly] = fill_done_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layout <= '0;
      layout_refused <= 1'b0;
    end
    else begin
      layout <= layout_next;
      layout_refused <= |refused;
    end
  end

  // Status
  assign status[0] = compute_busy || pass_start;
  assign status[1] = fill_active;
  assign status[2] = drain_busy;
  assign status[3] = peek_valid || decode_valid;

endmodule
