// Self-checking top-level testbench of PMEM

`timescale 1ns/1ps

`include "pmem_tb_pkg.svh"

module pmem_tb;

  import pmem_tb_pkg::*;

  // Run options
  string test_names = "workload";
  string test_name = "workload";
  int seed = 1;
  int bf_latency = 6;
  int pair_depth = 26;
  int expected_latency = 8;
  int watchdog_cycles = 300000;
  real clk_period = 1.0;
  real pclk_period = 10.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Time of the latest rising edge of each clock, set before the edge
  realtime clk_rise_at = -1.0;
  realtime pclk_rise_at = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (!clk)
        clk_rise_at = $realtime;
      clk = ~clk;
    end
  end

  // pclk starts at an odd offset, so its edges never meet those of clk. Clearing pclk_run stops it low
  // and keeps its phase.
  bit pclk_run = 1'b1;

  initial begin
    #(3.3);
    forever begin
      #(pclk_period / 2.0);
      if (pclk || pclk_run) begin
        if (!pclk)
          pclk_rise_at = $realtime;
        pclk = ~pclk;
      end
    end
  end

  // Design ports
  logic [63:0] seq_cmd = '0;
  logic seq_valid = 1'b0;
  wire seq_ready;
  wire [511:0] bf_rd_data;
  wire bf_rd_valid;
  logic [511:0] bf_wb_data = '0;
  logic bf_wb_valid = 1'b0;
  logic [255:0] fd_fill_data = '0;
  logic fd_fill_valid = 1'b0;
  wire fd_fill_ready;
  wire [255:0] fd_drain_data;
  wire fd_drain_valid;
  logic fd_drain_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  pmem dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .seq_cmd(seq_cmd),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .bf_rd_data(bf_rd_data),
    .bf_rd_valid(bf_rd_valid),
    .bf_wb_data(bf_wb_data),
    .bf_wb_valid(bf_wb_valid),
    .fd_fill_data(fd_fill_data),
    .fd_fill_valid(fd_fill_valid),
    .fd_fill_ready(fd_fill_ready),
    .fd_drain_data(fd_drain_data),
    .fd_drain_valid(fd_drain_valid),
    .fd_drain_ready(fd_drain_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Reporting
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 30)
      $display("further errors are counted, not printed");
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // Pseudo-random numbers, the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return random32() % bound;
  endfunction

  // About one coefficient in 32 is an edge value (0, 1, q-1, (q-1)/2), so negation of zero and the wrap of
  // the modular sums are exercised. Beat 0 positions keep random values, which the latency probes match on.
  function automatic void random_poly(input int poly, output poly_t x);
    coeff_t q;
    int unsigned draw;
    q = prime(poly);
    for (int i = 0; i < N; i++) begin
      draw = random32();
      x[i] = random32() % q;
      if (draw[4:0] == 0 && i >= 16 && !(i >= HALF && i < HALF + 8))
        case (draw[6:5])
          2'd0: x[i] = 0;
          2'd1: x[i] = 1;
          2'd2: x[i] = q - 1;
          default: x[i] = (q - 1) / 2;
        endcase
    end
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // Expected memory contents and registers
  poly_t copy_data [2][2];
  bit copy_known [2][2];
  int copy_pending [2][2];
  int copy_last_write [2][2];
  int current [2];
  coeff_t modulus [2];
  bit [4:0] error_expect = '0;
  logic [31:0] error_cmd_expect = '0;

  // Command port
  typedef struct packed {
    logic [63:0] word;
    int tag;
  } command_t;

  command_t command_queue [$];
  command_t command_now;
  bit command_busy = 1'b0;
  int next_tag = 0;
  int presented_at [int];
  int accepted_at [int];

  // Write data that the APB master leaves on the bus during power-up
  localparam logic [31:0] POWER_UP_BUS_DATA = 32'h1357_9BDF;

  // Compute passes with south data, in read order
  localparam int RING = 8;
  poly_t pass_source [RING];
  bit pass_known [RING];
  logic [3:0] pass_op [RING];
  int pass_stage [RING];
  int pass_poly [RING];
  int pass_tag [RING];
  int pass_accept [RING];
  bit pass_late [RING];
  int pass_head = 0;
  int pass_tail = 0;
  int read_beat = 0;
  int last_read_cycle = -100;
  int first_beat_at [int];
  int last_beat_at [int];
  int last_writeback_at [int];
  int latency_seen [$];

  // A stage whose source copy is learnt from its first beat, for LAYOUT writes that race its acceptance
  int race_tag = -1;
  int race_read = -1;
  poly_t race_other;

  // First arrival of each slot of beat 0
  bit probe_active [RING];
  coeff_t probe_expect [RING][16];
  int probe_found [RING][16];
  int worst_latency = -1;
  int worst_spread = -1;
  int probes_done = 0;

  // Butterfly model
  typedef struct packed {
    int due;
    int read_at;
    int tag;
    int beat;
    int poly;
    logic [511:0] data;
  } writeback_t;

  writeback_t writeback_queue [$];
  bit writeback_force = 1'b0;
  int hold_at [$];
  int extra_at [$];
  int hold_percent = 0;
  int holds_done = 0;
  int stray_count = 0;
  int writebacks_sent = 0;

  // Fill jobs, bound to FILL commands in order of acceptance
  poly_t fill_job [RING];
  int fill_job_pause_beat [RING];
  int fill_job_pause_cycles [RING];
  int fill_job_tag [RING];
  int fill_job_poly [RING];
  int fill_job_copy [RING];
  int fill_head = 0;
  int fill_tail = 0;
  int fills_bound = 0;
  int fill_beat = 0;
  int fill_pause_left = 0;
  bit fill_pause_done = 1'b0;
  int fill_credit = 0;
  int fill_gap_percent = 0;
  int fill_gap_left = 0;
  int fill_last_at [int];

  // Paced fill sources: valid only in cycles equal to fill_phase modulo fill_period, or, with
  // fill_reactive, for one cycle after each cycle in which fd_fill_ready was seen high. With
  // fill_strict, a beat offered while the fill's ready is up must be taken in that cycle.
  int fill_period = 0;
  int fill_phase = 0;
  bit fill_reactive = 1'b0;
  bit fill_strict = 1'b0;
  bit fill_ready_last = 1'b0;
  bit fill_offered_last = 1'b0;
  bit fill_ready_seen = 1'b0;
  int fill_misses = 0;

  // Transfers counted at the ports: command, read beat, fill beat, drain beat
  int transfers [4] = '{0, 0, 0, 0};

  // Drains, in order of acceptance
  poly_t drain_expect [RING];
  bit drain_known [RING];
  int drain_tag [RING];
  int drain_head = 0;
  int drain_tail = 0;
  int drain_beat = 0;
  int drain_mode = 0;
  int drain_percent = 50;
  int drain_first_at [int];
  int drain_beats_seen = 0;

  // Monitors are armed once the first reset holds the ports
  bit judge_core = 1'b0;
  bit judge_apb = 1'b0;

  function automatic coeff_t lane(logic [511:0] bus, int slot);
    return bus[32 * slot +: 32];
  endfunction

  // Expected slot value of beat n of a pass
  function automatic coeff_t expected_slot(int ring, int beat, int slot);
    int k;
    k = 8 * beat + slot / 2;
    if (pass_op[ring] == OP_FORWARD)
      return slot % 2 == 0 ? pass_source[ring][k] : pass_source[ring][k + HALF];
    return pass_source[ring][2 * k + slot % 2];
  endfunction

  // 0 when beat 0 on the bus is that of the model's source copy, 1 when it is that of race_other, else 2
  function automatic int race_source(int ring);
    bit model;
    bit other;
    int k;
    coeff_t value;
    model = 1'b1;
    other = 1'b1;
    for (int slot = 0; slot < 16; slot++) begin
      k = slot / 2;
      if (pass_op[ring] == OP_FORWARD)
        value = slot % 2 == 0 ? race_other[k] : race_other[k + HALF];
      else
        value = race_other[2 * k + slot % 2];
      model = model && lane(bf_rd_data, slot) === expected_slot(ring, 0, slot);
      other = other && lane(bf_rd_data, slot) === value;
    end
    return model ? 0 : other ? 1 : 2;
  endfunction

  // The same for drain beat 0
  function automatic int race_drain_source(int ring);
    bit model;
    bit other;
    model = 1'b1;
    other = 1'b1;
    for (int j = 0; j < 8; j++) begin
      model = model && fd_drain_data[32 * j +: 32] === drain_expect[ring][j];
      other = other && fd_drain_data[32 * j +: 32] === race_other[j];
    end
    return model ? 0 : other ? 1 : 2;
  endfunction

  // Command acceptance
  function automatic void start_ntt(command_t command, logic [3:0] op, int poly, int stage);
    int source;
    int target;
    int ring;
    source = current[poly];
    target = 1 - source;
    ring = pass_tail % RING;
    if (pass_tail - pass_head >= RING)
      fail("bench pass ring overflow");
    pass_source[ring] = copy_data[poly][source];
    pass_known[ring] = copy_known[poly][source];
    pass_op[ring] = op;
    pass_stage[ring] = stage;
    pass_poly[ring] = poly;
    pass_tag[ring] = command.tag;
    pass_accept[ring] = cycle;
    pass_late[ring] = 1'b0;
    if (command.tag == race_tag)
      pass_known[ring] = 1'b0;
    pass_tail++;
    probe_active[ring] = pass_known[ring];
    for (int slot = 0; slot < 16; slot++) begin
      probe_expect[ring][slot] = expected_slot(ring, 0, slot);
      probe_found[ring][slot] = -1;
    end
    if (op == OP_FORWARD)
      forward_stage(copy_data[poly][source], stage, prime(poly), root(poly), copy_data[poly][target]);
    else
      inverse_stage(copy_data[poly][source], stage, prime(poly), root(poly), copy_data[poly][target]);
    copy_known[poly][target] = copy_known[poly][source];
    // Writes of the stage before may wait in the pairing buffers until this one reads their rows
    copy_pending[poly][source]++;
    copy_pending[poly][target]++;
    current[poly] = target;
  endfunction

  function automatic void start_auto(int poly, int galois);
    int source;
    int target;
    source = current[poly];
    target = 1 - source;
    automorphism(copy_data[poly][source], galois, modulus[poly], copy_data[poly][target]);
    copy_known[poly][target] = copy_known[poly][source] && modulus[poly] != 0;
    // No port shows the end of an automorphism pass, so its writes count as pending for a while.
    copy_last_write[poly][source] = cycle + 600;
    copy_last_write[poly][target] = cycle + 600;
    current[poly] = target;
  endfunction

  function automatic void start_fill(command_t command, int poly);
    int ring;
    int target;
    if (fill_head + fills_bound >= fill_tail) begin
      fail("FILL accepted with no fill data prepared");
      return;
    end
    ring = (fill_head + fills_bound) % RING;
    target = 1 - current[poly];
    fill_job_tag[ring] = command.tag;
    fill_job_poly[ring] = poly;
    fill_job_copy[ring] = target;
    fills_bound++;
    fill_credit += FILL_BEATS;
    copy_data[poly][target] = fill_job[ring];
    copy_known[poly][target] = 1'b1;
    copy_pending[poly][target]++;
    current[poly] = target;
  endfunction

  function automatic void start_drain(command_t command, int poly);
    int ring;
    ring = drain_tail % RING;
    if (drain_tail - drain_head >= RING)
      fail("bench drain ring overflow");
    drain_expect[ring] = copy_data[poly][current[poly]];
    drain_known[ring] = copy_known[poly][current[poly]] && command.tag != race_tag;
    drain_tag[ring] = command.tag;
    drain_tail++;
  endfunction

  function automatic void on_accept(command_t command);
    logic [3:0] op;
    int poly;
    int stage;
    int galois;
    op = command.word[3:0];
    poly = int'(command.word[4]);
    stage = int'(command.word[11:8]);
    galois = int'(command.word[28:16]);
    accepted_at[command.tag] = cycle;
    if ((op == OP_FORWARD || op == OP_INVERSE) && stage >= 1 && stage <= 12)
      start_ntt(command, op, poly, stage);
    else if (op == OP_AUTO && galois % 2 == 1)
      start_auto(poly, galois);
    else if (op == OP_FILL)
      start_fill(command, poly);
    else if (op == OP_DRAIN)
      start_drain(command, poly);
    else begin
      // ERROR_CMD keeps the first bad command after bad_command was clear
      if (!error_expect[ERR_BAD_COMMAND])
        error_cmd_expect = command.word[31:0];
      error_expect[ERR_BAD_COMMAND] = 1'b1;
    end
  endfunction

  // Reset timing at the ports
  // Each reset reaches its domain through two flops of that clock, for the fall as for the rise. A
  // domain's ports are held from the second rising edge after its reset input falls until the second
  // rising edge after it rises, and the pclk side sees the core reset in the same way.
  int core_resets = 0;
  bit core_stage = 1'b1;
  bit core_live = 1'b1;
  bit core_live_before = 1'b1;
  bit apb_stage = 1'b1;
  bit apb_live = 1'b1;
  bit core_pclk_stage = 1'b1;
  bit core_pclk_live = 1'b1;

  always @(posedge clk) begin
    core_live <= core_stage;
    core_stage <= rst_n;
  end

  always @(posedge pclk) begin
    apb_live <= apb_stage;
    apb_stage <= presetn;
    core_pclk_live <= core_pclk_stage;
    core_pclk_stage <= rst_n;
  end

  function automatic bit register_mapped(input logic [11:0] address);
    return address inside {REG_MOD0, REG_MOD1, REG_LAYOUT, REG_STATUS, REG_ERROR, REG_ERROR_CMD};
  endfunction

  // Core reset: the design forgets every transfer, the butterfly model keeps running
  function automatic void on_core_reset();
    pass_head = pass_tail;
    read_beat = 0;
    for (int ring = 0; ring < RING; ring++)
      probe_active[ring] = 1'b0;
    drain_head = drain_tail;
    drain_beat = 0;
    fills_bound = 0;
    fill_beat = 0;
    fill_credit = 0;
    fill_ready_seen = 1'b0;
    fill_misses = 0;
    fill_pause_done = 1'b0;
    fill_pause_left = 0;
    for (int poly = 0; poly < 2; poly++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (copy_pending[poly][copy] > 0 || cycle - copy_last_write[poly][copy] < 64)
          copy_known[poly][copy] = 1'b0;
        copy_pending[poly][copy] = 0;
      end
      current[poly] = 0;
      modulus[poly] = 0;
    end
    error_expect = '0;
    error_cmd_expect = '0;
    core_resets++;
  endfunction

  // Read port and butterfly model
  function automatic void watch_read_port();
    int ring;
    int k;
    coeff_t q;
    coeff_t psi;
    coeff_t a;
    coeff_t b;
    coeff_t w;
    coeff_t t;
    int mismatches;
    writeback_t writeback;

    if (pass_head != pass_tail) begin
      ring = pass_head % RING;
      if (read_beat == 0 && !pass_late[ring] && cycle - pass_accept[ring] > expected_latency + 16) begin
        fail($sformatf("no read data for the pass accepted in cycle %0d", pass_accept[ring]));
        pass_late[ring] = 1'b1;
      end
    end

    if (bf_rd_valid !== 1'b1) begin
      if (judge_core && bf_rd_valid !== 1'b0)
        fail("bf_rd_valid is unknown");
      return;
    end
    if (pass_head == pass_tail) begin
      fail("read beat with no compute pass accepted");
      return;
    end

    ring = pass_head % RING;
    transfers[1]++;
    if (read_beat == 0 && pass_tag[ring] == race_tag)
      race_read = race_source(ring);
    if (read_beat == 0) begin
      first_beat_at[pass_tag[ring]] = cycle;
      latency_seen.push_back(cycle - pass_accept[ring]);
      if (cycle - pass_accept[ring] != expected_latency)
        fail($sformatf("beat 0 of the pass accepted in cycle %0d came after %0d cycles, not %0d",
                       pass_accept[ring], cycle - pass_accept[ring], expected_latency));
    end else if (cycle != last_read_cycle + 1) begin
      fail($sformatf("beat %0d of a pass came %0d cycles after beat %0d", read_beat, cycle - last_read_cycle,
                     read_beat - 1));
    end

    if (pass_known[ring]) begin
      mismatches = 0;
      for (int slot = 0; slot < 16; slot++) begin
        if (lane(bf_rd_data, slot) !== expected_slot(ring, read_beat, slot)) begin
          if (mismatches == 0)
            fail($sformatf("read beat %0d slot %0d of %s stage %0d on P%0d: %08h, expected %08h", read_beat, slot,
                           pass_op[ring] == OP_FORWARD ? "forward" : "inverse", pass_stage[ring], pass_poly[ring],
                           lane(bf_rd_data, slot), expected_slot(ring, read_beat, slot)));
          mismatches++;
        end
      end
    end

    // Butterflies of the stage that the model sent, from the data that came
    q = prime(pass_poly[ring]);
    psi = root(pass_poly[ring]);
    writeback.data = '0;
    for (int p = 0; p < 8; p++) begin
      k = 8 * read_beat + p;
      a = lane(bf_rd_data, 2 * p);
      b = lane(bf_rd_data, 2 * p + 1);
      if (pass_op[ring] == OP_FORWARD) begin
        w = pow_mod(psi, twiddle_exponent(pass_stage[ring], k), q);
        t = mul_mod(w, b, q);
        writeback.data[64 * p +: 32] = add_mod(a, t, q);
        writeback.data[64 * p + 32 +: 32] = sub_mod(a, t, q);
      end else begin
        w = pow_mod(psi, 8192 - twiddle_exponent(pass_stage[ring], k), q);
        writeback.data[64 * p +: 32] = mul_mod(add_mod(a, b, q), (q + 1) / 2, q);
        writeback.data[64 * p + 32 +: 32] = mul_mod(mul_mod(sub_mod(a, b, q), (q + 1) / 2, q), w, q);
      end
    end
    writeback.due = cycle + bf_latency;
    writeback.read_at = cycle;
    if (writeback_queue.size() != 0 && writeback.due <= writeback_queue[$].due)
      writeback.due = writeback_queue[$].due + 1;
    writeback.tag = pass_tag[ring];
    writeback.beat = read_beat;
    writeback.poly = pass_poly[ring];
    writeback_queue.push_back(writeback);

    last_read_cycle = cycle;
    read_beat++;
    if (read_beat == BEATS) begin
      last_beat_at[pass_tag[ring]] = cycle;
      pass_head++;
      read_beat = 0;
    end
  endfunction

  // Per-slot arrival of beat 0, for the latency figures
  function automatic void watch_probes();
    int low;
    int high;
    bit complete;
    for (int ring = 0; ring < RING; ring++) begin
      if (!probe_active[ring])
        continue;
      if (bf_rd_valid === 1'b1)
        for (int slot = 0; slot < 16; slot++)
          if (probe_found[ring][slot] < 0 && lane(bf_rd_data, slot) === probe_expect[ring][slot])
            probe_found[ring][slot] = cycle - pass_accept[ring];
      if (cycle - pass_accept[ring] < expected_latency + 16)
        continue;
      probe_active[ring] = 1'b0;
      low = 1 << 30;
      high = -1;
      complete = 1'b1;
      for (int slot = 0; slot < 16; slot++) begin
        if (probe_found[ring][slot] < 0)
          complete = 1'b0;
        else begin
          low = probe_found[ring][slot] < low ? probe_found[ring][slot] : low;
          high = probe_found[ring][slot] > high ? probe_found[ring][slot] : high;
        end
      end
      if (!complete) begin
        fail($sformatf("a slot of beat 0 of the pass accepted in cycle %0d never arrived", pass_accept[ring]));
        continue;
      end
      probes_done++;
      worst_latency = high > worst_latency ? high : worst_latency;
      worst_spread = high - low > worst_spread ? high - low : worst_spread;
    end
  endfunction

  // Drive the inputs of this cycle
  function automatic void drive_command_port();
    if (!command_busy && command_queue.size() != 0) begin
      command_now = command_queue.pop_front();
      command_busy = 1'b1;
      presented_at[command_now.tag] = cycle;
    end
    if (command_busy) begin
      seq_valid = 1'b1;
      seq_cmd = command_now.word;
    end else begin
      seq_valid = 1'b0;
      seq_cmd = {random32(), random32()};
    end
  endfunction

  function automatic void drive_fill_port();
    int ring;
    bit offer;
    offer = 1'b0;
    if (fill_head != fill_tail) begin
      ring = fill_head % RING;
      if (!fill_pause_done && fill_beat == fill_job_pause_beat[ring] && fill_job_pause_cycles[ring] > 0) begin
        fill_pause_done = 1'b1;
        fill_pause_left = fill_job_pause_cycles[ring];
      end
      if (fill_pause_left > 0)
        fill_pause_left--;
      else if (fill_gap_left > 0)
        fill_gap_left--;
      else if (fill_reactive)
        offer = fill_ready_last && !fill_offered_last;
      else
        offer = fill_period == 0 || cycle % fill_period == fill_phase;
    end
    fill_offered_last = offer;
    fd_fill_valid = offer;
    if (offer)
      for (int j = 0; j < 8; j++)
        fd_fill_data[32 * j +: 32] = fill_job[ring][8 * fill_beat + j];
    else
      fd_fill_data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  function automatic void drive_drain_port();
    case (drain_mode)
      0: fd_drain_ready = 1'b1;
      1: fd_drain_ready = 1'b0;
      default: fd_drain_ready = random_below(100) < drain_percent;
    endcase
  endfunction

  // A hold-up returns nothing in this cycle and moves every write-back behind it by one, but only while
  // each of them stays within the largest butterfly latency
  function automatic bit hold_writebacks();
    int moved;
    if (writeback_queue.size() == 0 || writeback_queue[0].due != cycle)
      return 1'b0;
    moved = 0;
    while (moved < writeback_queue.size() && writeback_queue[moved].due == cycle + moved) begin
      if (writeback_queue[moved].due + 1 - writeback_queue[moved].read_at > MAX_BF_LATENCY)
        return 1'b0;
      moved++;
    end
    for (int i = 0; i < moved; i++)
      writeback_queue[i].due++;
    holds_done++;
    return 1'b1;
  endfunction

  function automatic void drive_writeback_port();
    writeback_t writeback;
    bit idle;
    bit hold;
    bit extra;
    idle = pass_head == pass_tail && writeback_queue.size() == 0;
    hold = 1'b0;
    extra = 1'b0;
    while (hold_at.size() != 0 && hold_at[0] < cycle)
      void'(hold_at.pop_front());
    while (extra_at.size() != 0 && extra_at[0] < cycle)
      void'(extra_at.pop_front());
    if (hold_at.size() != 0 && hold_at[0] == cycle || hold_percent > 0 && random_below(100) < hold_percent)
      hold = hold_writebacks();
    else if (extra_at.size() != 0 && extra_at[0] == cycle)
      extra = hold_writebacks();

    // An extra write-back takes the place of a hold-up
    if (hold || extra) begin
      bf_wb_valid = extra;
      bf_wb_data = random512();
    end else if (writeback_queue.size() != 0 && writeback_queue[0].due <= cycle) begin
      writeback = writeback_queue.pop_front();
      if (writeback.due < cycle)
        fail("bench write-back missed its cycle");
      bf_wb_valid = 1'b1;
      bf_wb_data = writeback.data;
      writebacks_sent++;
      if (writeback.beat == BEATS - 1) begin
        last_writeback_at[writeback.tag] = cycle;
        for (int copy = 0; copy < 2; copy++) begin
          if (copy_pending[writeback.poly][copy] > 0)
            copy_pending[writeback.poly][copy]--;
          copy_last_write[writeback.poly][copy] = cycle;
        end
      end
    end else if (stray_count > 0 && idle) begin
      bf_wb_valid = 1'b1;
      bf_wb_data = random512();
      stray_count--;
    end else if (writeback_force) begin
      bf_wb_valid = 1'b1;
      bf_wb_data = random512();
    end else begin
      bf_wb_valid = 1'b0;
      bf_wb_data = random512();
    end
  endfunction

  // Transfers of this cycle
  bit ready_before = 1'b0;

  function automatic void watch_command_port();
    if (seq_ready === 1'b1 && !seq_valid)
      fail("seq_ready is high with no command offered");
    if (seq_ready === 1'b1 && ready_before)
      fail("seq_ready is high in two cycles in a row");
    ready_before = seq_ready === 1'b1;
    if (seq_valid && seq_ready === 1'b1) begin
      transfers[0]++;
      command_busy = 1'b0;
      on_accept(command_now);
    end
  endfunction

  function automatic void watch_fill_port();
    int ring;
    fill_ready_last = fd_fill_ready === 1'b1;
    if (fd_fill_ready === 1'b1 && fill_credit == 0)
      fail("fd_fill_ready is high with no fill beat left to take");
    if (fill_strict && fill_ready_seen && fill_credit > 0 && fd_fill_valid && fd_fill_ready !== 1'b1) begin
      if (fill_misses == 0)
        fail($sformatf("fill beat %0d was offered and not taken", fill_beat));
      fill_misses++;
    end
    if (fd_fill_ready === 1'b1 && fill_credit > 0)
      fill_ready_seen = 1'b1;
    if (!(fd_fill_valid && fd_fill_ready === 1'b1))
      return;
    ring = fill_head % RING;
    if (fill_credit == 0) begin
      fail("fill beat taken with no FILL accepted");
      return;
    end
    transfers[2]++;
    fill_credit--;
    fill_beat++;
    if (fill_gap_percent > 0 && random_below(100) < fill_gap_percent)
      fill_gap_left = 1 + random_below(4);
    if (fill_beat == FILL_BEATS) begin
      fill_ready_seen = 1'b0;
      fill_misses = 0;
      fill_last_at[fill_job_tag[ring]] = cycle;
      if (copy_pending[fill_job_poly[ring]][fill_job_copy[ring]] > 0)
        copy_pending[fill_job_poly[ring]][fill_job_copy[ring]]--;
      copy_last_write[fill_job_poly[ring]][fill_job_copy[ring]] = cycle;
      fill_head++;
      fills_bound--;
      fill_beat = 0;
      fill_pause_done = 1'b0;
    end
  endfunction

  // A beat offered and not taken must stay on the port, unchanged, in the next cycle
  bit drain_offered = 1'b0;
  logic [255:0] drain_offered_data;

  function automatic void watch_drain_port();
    int ring;
    int mismatches;
    if (drain_offered && core_live && (fd_drain_valid !== 1'b1 || fd_drain_data !== drain_offered_data))
      fail("a drain beat changed or left the port before it was handed over");
    drain_offered = core_live && fd_drain_valid === 1'b1 && !fd_drain_ready;
    drain_offered_data = fd_drain_data;
    if (!(fd_drain_valid === 1'b1 && fd_drain_ready))
      return;
    if (drain_head == drain_tail) begin
      fail("drain beat with no DRAIN accepted");
      return;
    end
    ring = drain_head % RING;
    transfers[3]++;
    if (drain_beat == 0)
      drain_first_at[drain_tag[ring]] = cycle;
    if (drain_beat == 0 && drain_tag[ring] == race_tag)
      race_read = race_drain_source(ring);
    if (drain_known[ring]) begin
      mismatches = 0;
      for (int j = 0; j < 8; j++)
        if (fd_drain_data[32 * j +: 32] !== drain_expect[ring][8 * drain_beat + j]) begin
          if (mismatches == 0)
            fail($sformatf("drain beat %0d coefficient %0d: %08h, expected %08h", drain_beat, 8 * drain_beat + j,
                           fd_drain_data[32 * j +: 32], drain_expect[ring][8 * drain_beat + j]));
          mismatches++;
        end
    end
    drain_beats_seen++;
    drain_beat++;
    if (drain_beat == FILL_BEATS) begin
      drain_head++;
      drain_beat = 0;
    end
  endfunction

  // No port may offer or take a transfer while its domain is held in reset
  function automatic void check_core_quiet(string when);
    if ({seq_ready, fd_fill_ready, bf_rd_valid, fd_drain_valid} !== 4'b0000)
      fail($sformatf("%s: seq_ready %b fd_fill_ready %b bf_rd_valid %b fd_drain_valid %b", when, seq_ready,
                     fd_fill_ready, bf_rd_valid, fd_drain_valid));
  endfunction

  function automatic void check_apb_quiet(string when);
    if (apb_pready !== 1'b0)
      fail($sformatf("%s: apb_pready is %b", when, apb_pready));
  endfunction

  // Every core cycle, seen at the falling edge: outputs are those of the cycle, inputs are set for it.
  // Transfers in the two cycles after rst_n falls are real, and the reset cuts their work at the next
  // edge, so the model forgets the running transfers only once the ports are held. Outputs before the
  // first reset has held the ports come from the start state and are not judged.
  always @(negedge clk) begin
    cycle++;
    if (!core_live)
      judge_core = 1'b1;
    if (judge_core && !core_live && core_live_before)
      on_core_reset();
    core_live_before = core_live;
    if (judge_core && !core_live)
      check_core_quiet("core reset");
    if (judge_core && core_live && $isunknown({seq_ready, fd_fill_ready, fd_drain_valid}))
      fail("a core port handshake output is unknown");
    if (judge_core) begin
      watch_read_port();
      watch_probes();
    end
    drive_command_port();
    drive_fill_port();
    drive_drain_port();
    drive_writeback_port();
    if (judge_core) begin
      watch_command_port();
      watch_fill_port();
      watch_drain_port();
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // While presetn is low and the bridge is held, a response taken at the edge that held it may stay on
  // apb_prdata and apb_pslverr for one cycle, masked only at apb_pready.
  always @(negedge pclk) begin
    if (!apb_live)
      judge_apb = 1'b1;
    if (judge_apb && !apb_live)
      check_apb_quiet("APB reset");
    if (judge_apb && (presetn || apb_live)) begin
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      else if (apb_pready === 1'b0 && apb_prdata !== '0)
        fail($sformatf("apb_prdata is %08h outside a completing read", apb_prdata));
      else if (apb_pready === 1'b0 && apb_pslverr !== 1'b0)
        fail($sformatf("apb_pslverr is %b outside a completing access", apb_pslverr));
    end
  end

  // Handshake outputs are registers of their clock and change only at its rising edge
  always @(seq_ready or bf_rd_valid or fd_fill_ready or fd_drain_valid)
    if (judge_core && $realtime != clk_rise_at)
      fail($sformatf("seq_ready %b bf_rd_valid %b fd_fill_ready %b fd_drain_valid %b changed %0.3f ns after a clk edge",
                     seq_ready, bf_rd_valid, fd_fill_ready, fd_drain_valid, $realtime - clk_rise_at));

  always @(apb_pready)
    if (judge_apb && $realtime != pclk_rise_at)
      fail($sformatf("apb_pready %b changed %0.3f ns after a rising pclk edge", apb_pready, $realtime - pclk_rise_at));

  // APB master
  int apb_timeout = 300;
  bit apb_reached_core = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit done,
                              input bit keep, input bit setup_now);
    int waited;
    int resets_before;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    waited = 0;
    if (!setup_now)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (!presetn)
      return;
    apb_penable = 1'b1;
    apb_reached_core = 1'b0;
    resets_before = core_resets;
    while (!done) begin
      // The bridge still completes an access in the two pclk cycles after presetn falls
      if (!presetn && !apb_live)
        return;
      // The bridge decides in the second access-phase cycle whether the core is out of reset
      if (waited == 1)
        apb_reached_core = rst_n && core_pclk_live && core_resets == resets_before;
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr) || !write && $isunknown(apb_prdata))
          fail($sformatf("APB access of 0x%03h ended with pslverr %b, prdata %08h", address, apb_pslverr,
                         apb_prdata));
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1'b1;
      end else begin
        waited++;
        if (waited > apb_timeout) begin
          fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          return;
        end
        @(negedge pclk);
      end
    end
    if (!write && slverr && rdata !== '0)
      fail($sformatf("APB read of 0x%03h failed with prdata %08h, not 0", address, rdata));
    if (write && rdata !== '0)
      fail($sformatf("APB write of 0x%03h completed with prdata %08h, not 0", address, rdata));

    // An unmapped offset that the core served sets ERROR.access_error, unless a core reset came after it
    if (!register_mapped(address) && apb_reached_core && core_resets == resets_before)
      error_expect[ERR_ACCESS_ERROR] = 1'b1;
    if (!keep) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // One process drives the bus. Callers post a request and wait for it, because Verilator copies a task
  // into every caller, and a few hundred copies of the transfer made the bench slow to compile.
  int apb_posted = 0;
  int apb_served = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit request_keep;
  bit request_setup_now;
  logic [31:0] reply_data;
  bit reply_slverr;
  bit reply_done;

  initial
    forever begin
      wait (apb_posted != apb_served);
      if (apb_posted != apb_served + 1)
        fail("two APB accesses requested at once");
      apb_transfer(request_write, request_address, request_data, reply_data, reply_slverr, reply_done, request_keep,
                   request_setup_now);
      apb_served = apb_posted;
    end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done,
                            input bit keep = 1'b0, input bit setup_now = 1'b0);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_keep = keep;
    request_setup_now = setup_now;
    apb_posted++;
    wait (apb_served == apb_posted);
    rdata = reply_data;
    slverr = reply_slverr;
    done = reply_done;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1'b1, address, data, rdata, slverr, done);
    if (done && slverr != expect_error)
      fail($sformatf("APB write of 0x%03h: pslverr %b, expected %b", address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, data, slverr, done);
    if (done && slverr != expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, slverr, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  // Test sequencing, synchronized to the rising edge so that the falling-edge process sees each change whole
  task automatic clock_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int send(input logic [63:0] word);
    command_t command;
    command.word = word;
    command.tag = next_tag++;
    command_queue.push_back(command);
    return command.tag;
  endfunction

  // Fill data is staged in a module variable, so that no caller copies a whole polynomial
  poly_t fill_source;

  function automatic int fill_staged(input int poly, input int pause_beat = -1, input int pause_cycles = 0);
    int ring;
    ring = fill_tail % RING;
    if (fill_tail - fill_head >= RING)
      fail("bench fill ring overflow");
    fill_job[ring] = fill_source;
    fill_job_pause_beat[ring] = pause_beat;
    fill_job_pause_cycles[ring] = pause_cycles;
    fill_tail++;
    return send(command_word(OP_FILL, poly));
  endfunction

  function automatic int fill_random(input int poly, input int pause_beat = -1, input int pause_cycles = 0);
    random_poly(poly, fill_source);
    return fill_staged(poly, pause_beat, pause_cycles);
  endfunction

  function automatic int drain(input int poly);
    return send(command_word(OP_DRAIN, poly));
  endfunction

  function automatic int forward(input int poly, input int stage);
    return send(command_word(OP_FORWARD, poly, stage));
  endfunction

  function automatic int inverse(input int poly, input int stage);
    return send(command_word(OP_INVERSE, poly, stage));
  endfunction

  function automatic int auto_pass(input int poly, input int galois);
    return send(command_word(OP_AUTO, poly, 0, galois));
  endfunction

  task automatic wait_accepted(input int tag, input int limit = 20000);
    int waited;
    waited = 0;
    while (!accepted_at.exists(tag)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("command %0d was not accepted within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  function automatic bit bench_quiet();
    return command_queue.size() == 0 && !command_busy && pass_head == pass_tail && writeback_queue.size() == 0 &&
           stray_count == 0 && fill_head == fill_tail && drain_head == drain_tail;
  endfunction

  // Wait until every transfer has ended, then until STATUS shows the design idle
  task automatic quiet_body(input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    while (!bench_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic still running after %0d cycles: %0d commands queued, passes %0d..%0d, fills %0d..%0d, drains %0d..%0d",
                       limit, command_queue.size() + command_busy, pass_head, pass_tail, fill_head, fill_tail,
                       drain_head, drain_tail));
        return;
      end
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(REG_STATUS, status);
      if (status == 0)
        return;
    end
    fail($sformatf("STATUS stays %08h with no traffic", status));
  endtask

  int quiet_posted = 0;
  int quiet_served = 0;
  int quiet_limit;

  initial
    forever begin
      wait (quiet_posted != quiet_served);
      quiet_body(quiet_limit);
      quiet_served = quiet_posted;
    end

  task automatic wait_quiet(input int limit = 30000);
    quiet_limit = limit;
    quiet_posted++;
    wait (quiet_served == quiet_posted);
  endtask

  task automatic check_error(input string when);
    apb_expect(REG_ERROR, {27'd0, error_expect}, {"ERROR after ", when});
  endtask

  task automatic check_error_cmd(input string when);
    apb_expect(REG_ERROR_CMD, error_cmd_expect, {"ERROR_CMD after ", when});
  endtask

  task automatic check_layout(input string when);
    apb_expect(REG_LAYOUT, {30'd0, current[1][0], current[0][0]}, {"LAYOUT after ", when});
  endtask

  task automatic clear_error(input bit [4:0] bits);
    apb_write(REG_ERROR, {27'd0, bits});
    error_expect = error_expect & ~bits;
  endtask

  task automatic set_modulus(input int poly, input coeff_t q);
    apb_write(poly == 0 ? REG_MOD0 : REG_MOD1, q);
    modulus[poly] = q;
  endtask

  // Resets
  task automatic core_reset_assert();
    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 1'b1;
  endtask

  // The reset covers exactly length rising edges of clk
  task automatic core_reset(input int length = 32);
    core_reset_assert();
    repeat (length - 1)
      @(posedge clk);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
  endtask

  // Release at a falling edge of pclk; the caller may start an access in the same instant
  task automatic apb_reset_release_after(input int length = 4);
    repeat (length)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic start_run();
    #(0.25 * clk_period);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        apb_reset_release_after(4);
      end
      begin
        repeat (31)
          @(posedge clk);
        core_reset_release();
      end
    join
    repeat (4)
      @(posedge pclk);
    @(posedge clk);
  endtask

  // Power-up with pclk idle: both resets low from time 0 and the core released after 32 cycles. The
  // APB side stays in reset until the test starts pclk. The master in reset holds apb_psel low, as
  // APB asks, and leaves a write of MOD1 on the other bus lines, which APB lets it hold then.
  task automatic start_power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk_run = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_MOD1;
    apb_pwdata = POWER_UP_BUS_DATA;
    repeat (31)
      @(posedge clk);
    core_reset_release();
    repeat (4)
      @(posedge clk);
  endtask

  task automatic program_moduli();
    set_modulus(0, Q0);
    set_modulus(1, Q1);
    apb_expect(REG_MOD0, Q0, "MOD0");
    apb_expect(REG_MOD1, Q1, "MOD1");
  endtask

  // Compare the model with a reference array
  function automatic void compare_model(input int poly, input poly_t reference, input string what);
    int wrong;
    wrong = 0;
    for (int i = 0; i < N; i++)
      if (copy_data[poly][current[poly]][i] != reference[i])
        wrong++;
    if (wrong != 0)
      fail($sformatf("%s: %0d coefficients of the bench model differ", what, wrong));
    if (!copy_known[poly][current[poly]])
      fail($sformatf("%s: the bench lost track of P%0d", what, poly));
  endfunction

  function automatic int pass_cycles(input int first_tag, input int last_tag);
    if (!first_beat_at.exists(first_tag) || !last_beat_at.exists(last_tag))
      return -1;
    return last_beat_at[last_tag] - first_beat_at[first_tag] + 1;
  endfunction

  task automatic print_latency_figures();
    if (probes_done == 0) begin
      fail("no pass gave a latency measurement");
      return;
    end
    $display("FIGURE read_latency %0d", worst_latency);
    $display("FIGURE read_latency_spread %0d", worst_spread);
    if (worst_latency > 10)
      fail($sformatf("read latency %0d exceeds 10 cycles", worst_latency));
    if (worst_spread != 0)
      fail($sformatf("slots of beat 0 arrive up to %0d cycles apart", worst_spread));
  endtask

  `include "pmem_tb_tests.svh"

  // Each test runs in a process of its own, which keeps the generated functions small
  event test_go;
  bit test_finished = 1'b0;

  initial
    forever begin
      @(test_go);
      if (test_name == "workload") begin
        test_workload();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "automorphism") begin
        test_automorphism();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "latency") begin
        test_latency();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "errors") begin
        test_errors();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "backpressure") begin
        test_backpressure();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "ordering") begin
        test_ordering();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "resets") begin
        test_resets();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "reset_ntt") begin
        test_reset_ntt();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "reset_sweep") begin
        test_reset_sweep();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "error_cmd") begin
        test_error_cmd();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "access_error") begin
        test_access_error();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "fill_pacing") begin
        test_fill_pacing();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "power_up") begin
        test_power_up();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "apb_request_reset") begin
        test_apb_request_reset();
        test_finished = 1'b1;
      end
    end

  initial
    forever begin
      @(test_go);
      if (test_name == "reset_ports") begin
        test_reset_ports();
        test_finished = 1'b1;
      end
    end

  // +test= names one test, or several separated by commas, which then run in turn
  string test_queue [$];

  function automatic void split_test_names();
    int start;
    start = 0;
    for (int i = 0; i <= test_names.len(); i++)
      if (i == test_names.len() || test_names[i] == ",") begin
        test_queue.push_back(test_names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_names));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bf_latency=%d", bf_latency));
    void'($value$plusargs("pair_depth=%d", pair_depth));
    void'($value$plusargs("read_latency=%d", expected_latency));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    for (int poly = 0; poly < 2; poly++)
      for (int copy = 0; copy < 2; copy++) begin
        copy_known[poly][copy] = 1'b0;
        copy_pending[poly][copy] = 0;
        copy_last_write[poly][copy] = -1000000;
      end
    for (int ring = 0; ring < RING; ring++)
      probe_active[ring] = 1'b0;
    note($sformatf("test %s, seed %0d, butterfly latency %0d", test_names, seed, bf_latency));

    // The power-up test sets up its own start and must come first
    split_test_names();
    if (test_queue[0] == "power_up")
      start_power_up();
    else
      start_run();
    foreach (test_queue[i])
      if (!(test_queue[i] inside {"workload", "automorphism", "latency", "errors", "backpressure", "ordering", "resets",
                                  "reset_ntt", "reset_sweep", "error_cmd", "access_error", "fill_pacing",
                                  "apb_request_reset", "reset_ports"}) && !(i == 0 && test_queue[i] == "power_up"))
        fail($sformatf("no test named %s", test_queue[i]));
    if (errors == 0)
      foreach (test_queue[i]) begin
        test_name = test_queue[i];
        test_finished = 1'b0;
        -> test_go;
        wait (test_finished);
      end

    clock_cycles(20);
    if (writeback_queue.size() != 0 || stray_count != 0)
      fail("butterfly model still holds write-backs at the end");
    if (errors == 0) begin
      $display("cycle %0d: test %s done", cycle, test_names);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_names);
    end
    $finish;
  end

endmodule
