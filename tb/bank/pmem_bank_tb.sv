// Self-checking testbench of the bank partition at its own ports

`timescale 1ns/1ps

module pmem_bank_tb;

  // Run options
  string test_name = "workload";
  string direction = "forward";
  int seed = 1;
  int bank = 0;
  int bf_latency = 6;
  int pair_depth = 26;
  int galois_option = 0;
  int resets_option = 0;
  int watchdog_cycles = 100000;
  real clk_period = 1.0;

  // Clock
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Reporting
  int cycle = 0;
  int errors = 0;
  int checked_reads = 0;
  int checked_drains = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 30)
      $display("further errors are counted, not printed");
  endfunction

  function automatic void note(input string text);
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

  function automatic int unsigned random_below(input int unsigned bound);
    return random32() % bound;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // One draw per statement, because simulators evaluate the arguments of a call in different orders
  function automatic logic [63:0] random64();
    logic [31:0] high;
    high = random32();
    return {high, random32()};
  endfunction

  // Ports
  logic rst_n = 1'b0;
  logic scan_in = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire scan_out;
  logic [2:0] bank_id = 3'd0;
  wire rd_data_valid;
  wire rd_data_auto;
  wire [63:0] rd_data;
  wire [10:0] rd_lo_dest;
  wire [10:0] rd_hi_dest;
  wire drain_data_valid;
  wire [63:0] drain_data;
  wire pair_busy;
  wire pair_overflow;

  `include "pmem_bank_tb_model.svh"

  bank_inputs_t drive = '0;

  pmem_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_in          (scan_in),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out),
    .bank_id          (bank_id),
    .rd_valid         (drive.rd_valid),
    .rd_kind          (drive.rd_kind),
    .rd_macro         (drive.rd_macro),
    .rd_beat          (drive.rd_beat),
    .rd_pair          (drive.rd_pair),
    .pass_galois      (drive.galois),
    .pass_modulus     (drive.modulus),
    .wr_macro         (drive.wr_macro),
    .wr_lo_valid      (drive.wr_lo_valid),
    .wr_hi_valid      (drive.wr_hi_valid),
    .wr_lo_row        (drive.wr_lo_row),
    .wr_hi_row        (drive.wr_hi_row),
    .wr_lo_data       (drive.wr_lo_data),
    .wr_hi_data       (drive.wr_hi_data),
    .fill_valid       (drive.fill_valid),
    .fill_macro       (drive.fill_macro),
    .fill_row         (drive.fill_row),
    .fill_data        (drive.fill_data),
    .drain_valid      (drive.drain_valid),
    .drain_macro      (drive.drain_macro),
    .drain_row        (drive.drain_row),
    .rd_data_valid    (rd_data_valid),
    .rd_data_auto     (rd_data_auto),
    .rd_data          (rd_data),
    .rd_lo_dest       (rd_lo_dest),
    .rd_hi_dest       (rd_hi_dest),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .pair_busy        (pair_busy),
    .pair_overflow    (pair_overflow)
  );

  // Checks of one cycle's outputs. Nothing is judged before the first reset edge.
  bit judging = 1'b0;
  bit expect_drain_set [8];
  logic [63:0] expect_drain_value [8];
  bit expect_read_set [8];
  logic [63:0] expect_read_value [8];

  function automatic void check_outputs();
    int index;
    index = cycle % 8;
    if (judging) begin
      if ($isunknown({rd_data_valid, rd_data_auto, drain_data_valid, pair_busy, pair_overflow}))
        fail("a valid or status output is unknown");
      if (rd_data_valid !== slot_ntt[index])
        fail($sformatf("rd_data_valid is %b, expected %b", rd_data_valid, slot_ntt[index]));
      if (rd_data_auto !== slot_auto[index])
        fail($sformatf("rd_data_auto is %b, expected %b", rd_data_auto, slot_auto[index]));
      if (slot_rd_known[index] && rd_data !== slot_rd[index])
        fail($sformatf("rd_data is %016h, expected %016h%s", rd_data, slot_rd[index],
                       slot_auto[index] ? " (automorphism)" : slot_ntt[index] ? " (NTT)" : ""));
      if (slot_auto[index] && (rd_lo_dest !== slot_lo_dest[index] || rd_hi_dest !== slot_hi_dest[index]))
        fail($sformatf("destinations are %0d and %0d, expected %0d and %0d", rd_lo_dest, rd_hi_dest,
                       slot_lo_dest[index], slot_hi_dest[index]));
      if (drain_data_valid !== slot_drain[index])
        fail($sformatf("drain_data_valid is %b, expected %b", drain_data_valid, slot_drain[index]));
      if (slot_drain_known[index] && drain_data !== slot_drain_data[index])
        fail($sformatf("drain_data is %016h, expected %016h", drain_data, slot_drain_data[index]));
      if (pair_busy !== busy_now)
        fail($sformatf("pair_busy is %b, expected %b", pair_busy, busy_now));
      if (pair_overflow !== overflow_now)
        fail($sformatf("pair_overflow is %b, expected %b", pair_overflow, overflow_now));
      if (slot_ntt[index] || slot_auto[index])
        checked_reads++;
      if (slot_drain[index])
        checked_drains++;

      // Values that a test states on its own
      if (expect_drain_set[index] && drain_data !== expect_drain_value[index])
        fail($sformatf("drain_data is %016h, the case expects %016h", drain_data, expect_drain_value[index]));
      if (expect_read_set[index] && rd_data !== expect_read_value[index])
        fail($sformatf("rd_data is %016h, the case expects %016h", rd_data, expect_read_value[index]));
    end
    expect_drain_set[index] = 1'b0;
    expect_read_set[index] = 1'b0;
    clear_slot(index);
    busy_now = busy_next;
    overflow_now = overflow_next;
  endfunction

  // Write port queue. Each write goes out in order, no earlier than its cycle.
  typedef struct packed {
    int          earliest;
    logic [1:0]  macro;
    logic        lo_valid;
    logic [7:0]  lo_row;
    logic [31:0] lo_data;
    logic        hi_valid;
    logic [7:0]  hi_row;
    logic [31:0] hi_data;
  } write_t;

  write_t write_queue [$];

  function automatic void queue_write(input int earliest, input logic [1:0] macro,
                                      input logic lo_valid, input logic [7:0] lo_row, input logic [31:0] lo_data,
                                      input logic hi_valid, input logic [7:0] hi_row, input logic [31:0] hi_data);
    write_t item;
    item.earliest = earliest;
    item.macro = macro;
    item.lo_valid = lo_valid;
    item.lo_row = lo_row;
    item.lo_data = lo_data;
    item.hi_valid = hi_valid;
    item.hi_row = hi_row;
    item.hi_data = hi_data;
    write_queue.push_back(item);
  endfunction

  function automatic void present_write(input logic [1:0] macro,
                                        input logic lo_valid, input logic [7:0] lo_row, input logic [31:0] lo_data,
                                        input logic hi_valid, input logic [7:0] hi_row, input logic [31:0] hi_data);
    if (drive.wr_lo_valid || drive.wr_hi_valid)
      fail("bench: two writes presented in one cycle");
    drive.wr_macro = macro;
    drive.wr_lo_valid = lo_valid;
    drive.wr_lo_row = lo_row;
    drive.wr_lo_data = lo_data;
    drive.wr_hi_valid = hi_valid;
    drive.wr_hi_row = hi_row;
    drive.wr_hi_data = hi_data;
  endfunction

  function automatic void present_random_write(input logic [1:0] macro, input logic lo_valid, input logic [7:0] lo_row,
                                               input logic hi_valid, input logic [7:0] hi_row);
    logic [31:0] lo_data;
    logic [31:0] hi_data;
    lo_data = random32();
    hi_data = random32();
    present_write(macro, lo_valid, lo_row, lo_data, hi_valid, hi_row, hi_data);
  endfunction

  // Fill and drain engines: one word every `interval` cycles, rows in order
  bit fill_active = 1'b0;
  logic [1:0] fill_engine_macro = '0;
  int fill_next_row = 0;
  int fill_interval = 1;
  int fill_phase = 0;
  bit drain_active = 1'b0;
  logic [1:0] drain_engine_macro = '0;
  int drain_next_row = 0;
  int drain_interval = 1;
  int drain_phase = 0;

  function automatic logic [63:0] coefficient_pair();
    logic [31:0] modulus;
    logic [31:0] high;
    modulus = drive.modulus == 0 ? 32'hFFFD_E001 : drive.modulus;
    high = random32() % modulus;
    return {high, random32() % modulus};
  endfunction

  function automatic void start_fill(input logic [1:0] macro, input int interval);
    fill_active = 1'b1;
    fill_engine_macro = macro;
    fill_next_row = 0;
    fill_interval = interval;
    fill_phase = 0;
  endfunction

  function automatic void start_drain(input logic [1:0] macro, input int interval);
    drain_active = 1'b1;
    drain_engine_macro = macro;
    drain_next_row = 0;
    drain_interval = interval;
    drain_phase = 0;
  endfunction

  function automatic void run_engines();
    if (write_queue.size() != 0 && write_queue[0].earliest <= cycle) begin
      present_write(write_queue[0].macro, write_queue[0].lo_valid, write_queue[0].lo_row, write_queue[0].lo_data,
                    write_queue[0].hi_valid, write_queue[0].hi_row, write_queue[0].hi_data);
      void'(write_queue.pop_front());
    end
    if (fill_active) begin
      if (fill_phase == 0) begin
        drive.fill_valid = 1'b1;
        drive.fill_macro = fill_engine_macro;
        drive.fill_row = 8'(fill_next_row);
        drive.fill_data = coefficient_pair();
        fill_next_row++;
        fill_active = fill_next_row < 256;
      end
      fill_phase = (fill_phase + 1) % fill_interval;
    end
    if (drain_active) begin
      if (drain_phase == 0) begin
        drive.drain_valid = 1'b1;
        drive.drain_macro = drain_engine_macro;
        drive.drain_row = 8'(drain_next_row);
        drain_next_row++;
        drain_active = drain_next_row < 256;
      end
      drain_phase = (drain_phase + 1) % drain_interval;
    end
  endfunction

  // Fields that carry no request get other values every cycle, which must change nothing
  function automatic void idle_inputs();
    drive.rd_valid = 1'b0;
    drive.rd_kind = 2'(random_below(2));
    drive.rd_macro = 2'(random32());
    drive.rd_beat = 8'(random32());
    drive.rd_pair = 10'(random32());
    drive.wr_lo_valid = 1'b0;
    drive.wr_hi_valid = 1'b0;
    drive.wr_macro = 2'(random32());
    drive.wr_lo_row = 8'(random32());
    drive.wr_hi_row = 8'(random32());
    drive.wr_lo_data = random32();
    drive.wr_hi_data = random32();
    drive.fill_valid = 1'b0;
    drive.fill_macro = 2'(random32());
    drive.fill_row = 8'(random32());
    drive.fill_data = random64();
    drive.drain_valid = 1'b0;
    drive.drain_macro = 2'(random32());
    drive.drain_row = 8'(random32());
  endfunction

  // Model and checks at every falling edge. The inputs that the tests set after the previous
  // falling edge were taken at the rising edge in between, and the model steps on them. The
  // tests wait for the event, so they never race the model.
  bank_inputs_t registered = '0;
  bit last_beat_auto = 1'b0;
  bit traffic_on = 1'b0;
  bit traffic_every_port = 1'b0;
  event cycle_done;

  always @(negedge clk) begin
    registered = drive;
    if (registered.rd_valid && registered.rd_kind != KIND_AUTO && last_beat_auto && rst_n)
      fail("bench: an NTT beat directly after an automorphism beat");
    cycle++;
    if (!rst_n) begin
      model_reset(cycle);
      if (!judging) begin
        slot_rd_known[cycle % 8] = 1'b0;
        slot_drain_known[cycle % 8] = 1'b0;
      end
      judging = 1'b1;
    end
    else begin
      model_step(registered, cycle);
    end
    last_beat_auto = registered.rd_valid && registered.rd_kind == KIND_AUTO && rst_n;
    check_outputs();
    idle_inputs();
    run_engines();
    if (traffic_on)
      random_cycle(traffic_every_port);
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
    -> cycle_done;
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Wait until the write queue is empty and the bank has written every entry
  task automatic wait_written(input int limit);
    int waited;
    waited = 0;
    while ((write_queue.size() != 0 || held != 0 || pair_busy === 1'b1) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("the bank still holds %0d entries after %0d cycles", held, limit));
  endtask

  // Requests of one cycle
  function automatic void present_read(input logic [1:0] kind, input logic [1:0] macro,
                                       input logic [7:0] beat, input logic [9:0] pair);
    drive.rd_valid = 1'b1;
    drive.rd_kind = kind;
    drive.rd_macro = macro;
    drive.rd_beat = beat;
    drive.rd_pair = pair;
  endfunction

  function automatic void present_fill(input logic [1:0] macro, input logic [7:0] row, input logic [63:0] data);
    drive.fill_valid = 1'b1;
    drive.fill_macro = macro;
    drive.fill_row = row;
    drive.fill_data = data;
  endfunction

  function automatic void present_drain(input logic [1:0] macro, input logic [7:0] row);
    drive.drain_valid = 1'b1;
    drive.drain_macro = macro;
    drive.drain_row = row;
  endfunction

  // A drain read whose word the case also states itself. It is presented in this cycle and
  // its word is on the port four cycles later.
  function automatic void drain_expect(input logic [1:0] macro, input logic [7:0] row, input logic [63:0] value);
    present_drain(macro, row);
    expect_drain_set[(cycle + 4) % 8] = 1'b1;
    expect_drain_value[(cycle + 4) % 8] = value;
  endfunction

  function automatic void read_expect(input logic [1:0] kind, input logic [1:0] macro, input logic [7:0] row,
                                      input logic [63:0] value);
    present_read(kind, macro, beat_of_row(kind, row), pair_of_row(row));
    expect_read_set[(cycle + 4) % 8] = 1'b1;
    expect_read_value[(cycle + 4) % 8] = value;
  endfunction

  // Beat and pair index that make a read of the given row
  function automatic logic [7:0] beat_of_row(input logic [1:0] kind, input logic [7:0] row);
    return kind == KIND_FORWARD ? {row[6:0], row[7] ^ bank_id[2]} : row;
  endfunction

  function automatic logic [9:0] pair_of_row(input logic [7:0] row);
    logic [2:0] low;
    low = bank_id;
    if (row[7])
      low = bank_id ^ 3'(1 + random_below(7));
    return {row[6:0], low};
  endfunction

  // Fill every row of a macro, one word a cycle
  task automatic fill_macro_now(input logic [1:0] macro);
    start_fill(macro, 1);
    while (fill_active)
      next_cycle();
  endtask

  // Drain every row of every macro, so the scoreboard compares the whole bank
  task automatic drain_all();
    for (int m = 0; m < 4; m++) begin
      start_drain(2'(m), 1);
      while (drain_active)
        next_cycle();
    end
    wait_cycles(6);
  endtask

  `include "pmem_bank_tb_tests.svh"

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("direction=%s", direction));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bank_id=%d", bank));
    void'($value$plusargs("bf_latency=%d", bf_latency));
    void'($value$plusargs("pair_depth=%d", pair_depth));
    void'($value$plusargs("galois=%d", galois_option));
    void'($value$plusargs("resets=%d", resets_option));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    bank_id = 3'(bank);
    model_init();
    for (int i = 0; i < 8; i++) begin
      expect_drain_set[i] = 1'b0;
      expect_read_set[i] = 1'b0;
      expect_drain_value[i] = '0;
      expect_read_value[i] = '0;
    end
    if (pair_depth > MAX_DEPTH)
      fail($sformatf("bench: PAIR_DEPTH %0d is above %0d", pair_depth, MAX_DEPTH));
    note($sformatf("test %s, seed %0d, bank_id %0d, butterfly latency %0d, PAIR_DEPTH %0d",
                   test_name, seed, bank, bf_latency, pair_depth));

    drive.galois = 13'd1;
    wait_cycles(4);
    rst_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "pairing": test_pairing();
      "full": test_full();
      "age": test_age();
      "idle": test_idle();
      "kinds": test_kinds();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_cycles(8);
    note($sformatf("%0d read beats and %0d drain words checked, %0d reads forwarded, %0d buffer writes, %0d direct writes, %0d merges, peak %0d entries",
                   checked_reads, checked_drains, forwarded_reads, buffer_writes, direct_writes, merges, peak_held));
    if (checked_drains == 0)
      fail("no drain word was checked");
    if (errors == 0) begin
      $display("cycle %0d: test %s done", cycle, test_name);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
