// Test sequences of the bank testbench

  // A macro kept busy by drain reads of one row, so that its writes wait in the buffer
  int blocked_macro = -1;
  logic [7:0] blocked_row = 8'd255;

  task automatic step();
    if (blocked_macro >= 0 && !drive.drain_valid)
      present_drain(2'(blocked_macro), blocked_row);
    next_cycle();
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // Automorphism schedule of the specification: the four pair indices of beat n, by column
  int unsigned chain_step = 0;
  int unsigned chain_count = 1;
  int unsigned chain_length = 1024;

  function automatic void auto_schedule(input int unsigned galois);
    int unsigned inverse;
    int unsigned zeros;
    inverse = 0;
    for (int unsigned h = 1; h < 8192 && inverse == 0; h += 2)
      if (((galois * h) % 8192) == 1)
        inverse = h;
    chain_step = ((inverse - 1) / 2) % 1024;
    zeros = 10;
    for (int i = 9; i >= 0; i--)
      if (chain_step[i])
        zeros = i;
    chain_count = 1 << zeros;
    chain_length = 1024 / chain_count;
  endfunction

  function automatic void beat_pairs(input int unsigned beat, output logic [9:0] pair [4]);
    int unsigned value [4];
    bit seen [4];
    case (chain_count)
      1: for (int s = 0; s < 4; s++)
           value[s] = ((4 * beat + s) * chain_step) % 1024;
      2: for (int s = 0; s < 4; s++)
           value[s] = ((s % 2) + (2 * beat + s / 2) * chain_step) % 1024;
      4: for (int s = 0; s < 4; s++)
           value[s] = (s + beat * chain_step) % 1024;
      default: for (int s = 0; s < 4; s++)
           value[s] = (4 * (beat / chain_length) + s + (beat % chain_length) * chain_step) % 1024;
    endcase
    for (int c = 0; c < 4; c++)
      seen[c] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (seen[value[s] % 4])
        fail($sformatf("bench: beat %0d of the schedule names column %0d twice", beat, value[s] % 4));
      seen[value[s] % 4] = 1'b1;
      pair[value[s] % 4] = 10'(value[s]);
    end
  endfunction

  // Word of another bank's source copy, which the bench makes up
  function automatic logic [63:0] other_word(input int pass, input logic [10:0] word);
    logic [63:0] value;
    value = 64'(word) * 64'h9E37_79B9_7F4A_7C15 + 64'(pass) * 64'hC2B2_AE3D_27D4_EB4F;
    value = value ^ (value >> 29);
    return {value[63:32] % drive.modulus, value[31:0] % drive.modulus};
  endfunction

  // One automorphism pass as the top runs it for this bank: the bank's own read beats, and the
  // two halves that the eight banks send it in each beat, six cycles later
  task automatic auto_pass(input int pass, input logic [1:0] source, input logic [1:0] target,
                           input logic [12:0] galois);
    logic [9:0] pair [4];
    logic [10:0] word;
    logic [63:0] value;
    logic [10:0] lo_dest;
    logic [10:0] hi_dest;
    bit lo_negate;
    bit hi_negate;
    int lo_count;
    int hi_count;
    logic [7:0] lo_row;
    logic [7:0] hi_row;
    logic [31:0] lo_data;
    logic [31:0] hi_data;

    drive.galois = galois;
    auto_schedule(galois);
    for (int n = 0; n < 256; n++) begin
      beat_pairs(n, pair);
      lo_count = 0;
      hi_count = 0;
      for (int s = 0; s < 8; s++) begin
        word = (pair[s % 4][2:0] == 3'(s)) ? {1'b0, pair[s % 4]} : {1'b1, pair[s % 4]};
        if (word_bank(word) != 3'(s))
          fail($sformatf("bench: beat %0d puts word %0d in bank %0d", n, word, s));
        if (s == bank) begin
          value = memory[source][word[10:3]];
          if (!known[source][word[10:3]])
            fail("bench: the automorphism source is not filled");
        end
        else begin
          value = other_word(pass, word);
        end
        auto_destinations(word, galois, lo_dest, lo_negate, hi_dest, hi_negate);
        if (word_bank(lo_dest) == bank_id) begin
          lo_count++;
          lo_row = lo_dest[10:3];
          lo_data = negate(value[31:0], drive.modulus, lo_negate);
        end
        if (word_bank(hi_dest) == bank_id) begin
          hi_count++;
          hi_row = hi_dest[10:3];
          hi_data = negate(value[63:32], drive.modulus, hi_negate);
        end
      end
      if (lo_count != 1 || hi_count != 1)
        fail($sformatf("bench: beat %0d sends %0d low and %0d high halves to bank %0d", n, lo_count, hi_count, bank));
      present_read(KIND_AUTO, source, 8'(random32()), pair[bank % 4]);
      queue_write(cycle + 6, target, 1'b1, lo_row, lo_data, 1'b1, hi_row, hi_data);
      next_cycle();
    end
  endtask

  // One NTT stage: read beats back to back, write-backs 8 + L_bf cycles after their beat
  task automatic ntt_stage(input logic [1:0] kind, input logic [1:0] source, input logic [1:0] target,
                           input int first, input int count);
    logic [7:0] row;
    logic [31:0] lo_data;
    logic [31:0] hi_data;
    for (int n = first; n < first + count; n++) begin
      row = kind == KIND_FORWARD ? 8'(n) : {bank_id[2] != n[0], 7'(n >> 1)};
      present_read(kind, source, 8'(n), 10'(random32()));
      lo_data = random32() % drive.modulus;
      hi_data = random32() % drive.modulus;
      queue_write(cycle + 8 + bf_latency, target, 1'b1, row, lo_data, 1'b1, row, hi_data);
      p1_service();
      next_cycle();
    end
  endtask

  // P1 drained and refilled beside the passes on P0, one word every other cycle as the top
  // sends them to one bank
  bit p1_running = 1'b0;
  logic [1:0] p1_current = 2'd2;

  function automatic void p1_service();
    if (!p1_running || fill_active || drain_active)
      return;
    if (fill_next_row == 256)
      p1_current = p1_current ^ 2'd1;
    start_drain(p1_current, 2);
    start_fill(p1_current ^ 2'd1, 2);
    fill_phase = 1;
  endfunction

  // Workload: twelve NTT stages back to back and an automorphism pass on P0, with P1 drained
  // and filled alongside
  task automatic test_workload();
    logic [1:0] kind;
    logic [1:0] source;
    int first_read;
    int last_read;
    logic [12:0] galois;

    kind = direction == "inverse" ? KIND_INVERSE : KIND_FORWARD;
    drive.modulus = 32'hFFFD_E001;
    fill_macro_now(2'd0);
    fill_macro_now(2'd2);
    fill_next_row = 0;
    p1_running = 1'b1;

    source = 2'd0;
    first_read = cycle;
    for (int s = 0; s < 12; s++) begin
      ntt_stage(kind, source, source ^ 2'd1, 0, 256);
      source = source ^ 2'd1;
    end
    last_read = cycle - 1;
    $display("FIGURE cycles %0d", last_read - first_read + 1);
    if (last_read - first_read + 1 != 3072)
      fail($sformatf("twelve stages took %0d cycles of read beats", last_read - first_read + 1));

    // The automorphism pass starts once every write of the last stage is in the macros
    while (write_queue.size() != 0 || held != 0 || pair_busy === 1'b1) begin
      p1_service();
      next_cycle();
    end
    galois = galois_option != 0 ? 13'(galois_option) : 13'd5;
    auto_pass(0, source, source ^ 2'd1, galois);
    while (write_queue.size() != 0 || held != 0 || pair_busy === 1'b1) begin
      p1_service();
      next_cycle();
    end
    p1_running = 1'b0;
    while (fill_active || drain_active)
      next_cycle();
    note($sformatf("workload: %0d forwarded reads, peak %0d entries", forwarded_reads, peak_held));
    drain_all();
  endtask

  // Pairing cases, each with its words stated
  task automatic test_pairing();
    logic [63:0] old_word [4][256];

    drive.modulus = 32'hFFFD_E001;
    for (int m = 0; m < 4; m++)
      fill_macro_now(2'(m));
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r++)
        old_word[m][r] = memory[m][r];
    wait_cycles(4);

    // Two high halves waiting at once, then their low halves, one in a split arrival
    present_write(2'd1, 1'b0, 8'd0, 32'h0, 1'b1, 8'd10, 32'hA10A_0001);
    next_cycle();
    present_write(2'd1, 1'b0, 8'd0, 32'h0, 1'b1, 8'd11, 32'hA11A_0001);
    next_cycle();
    present_write(2'd1, 1'b1, 8'd20, 32'hB20B_0000, 1'b0, 8'd0, 32'h0);
    next_cycle();
    present_write(2'd1, 1'b1, 8'd30, 32'hC30C_0000, 1'b1, 8'd31, 32'hC31C_0001);
    next_cycle();
    wait_cycles(3);
    if (held != 5 || pair_busy !== 1'b1)
      fail($sformatf("five halves should wait, the model holds %0d", held));
    present_write(2'd1, 1'b1, 8'd10, 32'hA10A_0000, 1'b1, 8'd20, 32'hB20B_0001);
    next_cycle();
    present_write(2'd1, 1'b1, 8'd11, 32'hA11A_0000, 1'b0, 8'd0, 32'h0);
    next_cycle();
    present_write(2'd1, 1'b1, 8'd31, 32'hC31C_0000, 1'b1, 8'd30, 32'hC30C_0001);
    next_cycle();
    wait_written(40);
    drain_expect(2'd1, 8'd10, 64'hA10A_0001_A10A_0000);
    next_cycle();
    drain_expect(2'd1, 8'd11, 64'hA11A_0001_A11A_0000);
    next_cycle();
    drain_expect(2'd1, 8'd20, 64'hB20B_0001_B20B_0000);
    next_cycle();
    drain_expect(2'd1, 8'd30, 64'hC30C_0001_C30C_0000);
    next_cycle();
    drain_expect(2'd1, 8'd31, 64'hC31C_0001_C31C_0000);
    next_cycle();

    // A newer half replaces a held one, in an incomplete and in a complete entry
    blocked_macro = 2;
    present_write(2'd2, 1'b1, 8'd40, 32'h4000_0001, 1'b1, 8'd40, 32'h4000_0002);
    step();
    present_write(2'd2, 1'b1, 8'd40, 32'h4000_0003, 1'b0, 8'd0, 32'h0);
    step();
    present_write(2'd2, 1'b1, 8'd41, 32'h4100_0001, 1'b0, 8'd0, 32'h0);
    step();
    present_write(2'd2, 1'b1, 8'd41, 32'h4100_0002, 1'b0, 8'd0, 32'h0);
    step();
    present_write(2'd2, 1'b0, 8'd0, 32'h0, 1'b1, 8'd41, 32'h4100_0003);
    step();
    steps(4);
    drain_expect(2'd2, 8'd40, old_word[2][40]);
    next_cycle();
    blocked_macro = -1;
    wait_written(40);
    drain_expect(2'd2, 8'd40, 64'h4000_0002_4000_0003);
    next_cycle();
    drain_expect(2'd2, 8'd41, 64'h4100_0003_4100_0002);
    next_cycle();

    // A half for a row in the cycle that row's entry is forwarded to a read
    blocked_macro = 3;
    present_write(2'd3, 1'b1, 8'd50, 32'h5000_0001, 1'b1, 8'd50, 32'h5000_0002);
    steps(4);
    blocked_macro = -1;
    read_expect(KIND_INVERSE, 2'd3, 8'd50, 64'h5000_0002_5000_0001);
    present_write(2'd3, 1'b0, 8'd0, 32'h0, 1'b1, 8'd50, 32'h5000_0004);
    next_cycle();
    drain_expect(2'd3, 8'd50, 64'h5000_0002_5000_0001);
    next_cycle();
    wait_written(20);
    drain_expect(2'd3, 8'd50, 64'h5000_0004_5000_0001);
    next_cycle();
    wait_cycles(4);

    // A read of a row whose only entry is incomplete returns the macro's word
    present_write(2'd0, 1'b1, 8'd60, 32'h6000_0001, 1'b0, 8'd0, 32'h0);
    wait_cycles(3);
    read_expect(KIND_FORWARD, 2'd0, 8'd60, old_word[0][60]);
    next_cycle();
    present_write(2'd0, 1'b0, 8'd0, 32'h0, 1'b1, 8'd60, 32'h6000_0002);
    next_cycle();
    next_cycle();
    read_expect(KIND_FORWARD, 2'd0, 8'd60, 64'h6000_0002_6000_0001);
    next_cycle();
    wait_written(20);

    // A complete word waits while its macro holds a complete entry, then goes out after it
    blocked_macro = 1;
    present_write(2'd1, 1'b1, 8'd70, 32'h7000_0001, 1'b1, 8'd70, 32'h7000_0002);
    steps(3);
    blocked_macro = -1;
    present_write(2'd1, 1'b1, 8'd71, 32'h7100_0001, 1'b1, 8'd71, 32'h7100_0002);
    next_cycle();
    drain_expect(2'd1, 8'd71, old_word[1][71]);
    next_cycle();
    wait_written(20);
    drain_expect(2'd1, 8'd70, 64'h7000_0002_7000_0001);
    next_cycle();
    drain_expect(2'd1, 8'd71, 64'h7100_0002_7100_0001);
    next_cycle();

    // A complete word for a row that has an incomplete entry merges into it
    present_write(2'd2, 1'b1, 8'd80, 32'h8000_0001, 1'b0, 8'd0, 32'h0);
    next_cycle();
    present_write(2'd2, 1'b1, 8'd80, 32'h8000_0003, 1'b1, 8'd80, 32'h8000_0004);
    next_cycle();
    wait_written(20);
    drain_expect(2'd2, 8'd80, 64'h8000_0004_8000_0003);
    next_cycle();

    // Fill against a held entry: a fill while the entry waits is overwritten by it, and a
    // fill after the entry is written stays
    blocked_macro = 0;
    present_write(2'd0, 1'b1, 8'd90, 32'h9000_0001, 1'b1, 8'd90, 32'h9000_0002);
    steps(3);
    blocked_macro = -1;
    present_fill(2'd0, 8'd90, 64'hF090_F090_F090_F090);
    next_cycle();
    drain_expect(2'd0, 8'd90, 64'hF090_F090_F090_F090);
    next_cycle();
    wait_written(20);
    drain_expect(2'd0, 8'd90, 64'h9000_0002_9000_0001);
    next_cycle();
    present_fill(2'd0, 8'd90, 64'hF091_F091_F091_F091);
    next_cycle();
    next_cycle();
    drain_expect(2'd0, 8'd90, 64'hF091_F091_F091_F091);
    next_cycle();

    // A held entry of another macro is written while a read forwards one of its own
    blocked_macro = 2;
    present_write(2'd2, 1'b1, 8'd100, 32'hA000_0001, 1'b1, 8'd100, 32'hA000_0002);
    step();
    present_write(2'd3, 1'b1, 8'd100, 32'hA000_0003, 1'b1, 8'd100, 32'hA000_0004);
    present_fill(2'd3, 8'd250, 64'hF250_F250_F250_F250);
    step();
    blocked_macro = -1;
    read_expect(KIND_FORWARD, 2'd3, 8'd100, 64'hA000_0004_A000_0003);
    next_cycle();
    if (held != 0)
      fail("bench: both entries should leave in one cycle");
    wait_written(20);
    drain_expect(2'd2, 8'd100, 64'hA000_0002_A000_0001);
    next_cycle();
    drain_expect(2'd3, 8'd100, 64'hA000_0004_A000_0003);
    next_cycle();

    // One arrival completes two entries, as the last beat of an automorphism pass can. Both
    // words wait and leave one a cycle, so pair_busy stays high for three cycles after the
    // arrival is in the input register and is low in the fourth.
    present_write(2'd0, 1'b0, 8'd0, 32'h0, 1'b1, 8'd111, 32'hB111_0001);
    next_cycle();
    present_write(2'd0, 1'b1, 8'd110, 32'hB110_0000, 1'b0, 8'd0, 32'h0);
    next_cycle();
    wait_cycles(4);
    present_write(2'd0, 1'b1, 8'd111, 32'hB111_0000, 1'b1, 8'd110, 32'hB110_0001);
    next_cycle();
    for (int k = 1; k <= 4; k++) begin
      next_cycle();
      if (pair_busy !== (k < 4 ? 1'b1 : 1'b0))
        fail($sformatf("pair_busy is %b %0d cycles after an arrival that completes two entries", pair_busy, k));
    end
    drain_expect(2'd0, 8'd111, 64'hB111_0001_B111_0000);
    next_cycle();
    drain_expect(2'd0, 8'd110, 64'hB110_0001_B110_0000);
    next_cycle();

    complete_entry_positions();
    drain_all();
  endtask

  // A complete word that arrives in the first free cycle of its macro, while the buffer's only
  // complete entry of that macro is written, takes an entry of its own and goes out in the next
  // free cycle. Lone low halves of macro 0 hold the positions below, so the held word of macro
  // 1 sits in each position in turn. In the last position the arrival finds no free entry, is
  // lost and sets pair_overflow, and a reset ends the case.
  task automatic complete_entry_positions();
    logic [63:0] held_word;
    logic [63:0] new_word;
    logic [63:0] old_new_row;

    for (int position = 0; position < pair_depth; position++) begin
      held_word = random64();
      new_word = random64();
      old_new_row = memory[1][150 + position];
      blocked_macro = 1;
      present_write(2'd1, 1'b1, 8'(120 + position), held_word[31:0], 1'b1, 8'(120 + position), held_word[63:32]);
      steps(3);
      if (held != position + 1 || !model_holds(2'd1, 8'(120 + position)))
        fail($sformatf("bench: the model should hold %0d entries, the last one row %0d of macro 1",
                       position + 1, 120 + position));

      blocked_macro = -1;
      present_write(2'd1, 1'b1, 8'(150 + position), new_word[31:0], 1'b1, 8'(150 + position), new_word[63:32]);
      next_cycle();
      wait_cycles(4);

      if (position < pair_depth - 1) begin
        if (held != position || pair_overflow !== 1'b0)
          fail($sformatf("position %0d: %0d entries held, pair_overflow %b", position, held, pair_overflow));
        drain_expect(2'd1, 8'(120 + position), held_word);
        next_cycle();
        drain_expect(2'd1, 8'(150 + position), new_word);
        next_cycle();
        present_write(2'd0, 1'b1, 8'(160 + position), 32'hC000_0000 | 32'(position), 1'b0, 8'd0, 32'h0);
        next_cycle();
        wait_cycles(2);
      end
      else begin
        if (pair_overflow !== 1'b1)
          fail("pair_overflow is not set for a word that meets a full buffer");
        drain_expect(2'd1, 8'(120 + position), held_word);
        next_cycle();
        drain_expect(2'd1, 8'(150 + position), old_new_row);
        next_cycle();
        wait_cycles(4);
      end
    end

    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    wait_cycles(2);
    if (pair_overflow !== 1'b0 || held != 0)
      fail("the reset leaves pair_overflow set or entries held");
  endtask

  // Automorphism halves one beat early on macro 1, next to lone low halves of macro 0. Beat n
  // brings the low half of row n, which completes the entry of beat n-1, and the high half of
  // row n+1, and the last beat brings the high half of row 0. A completed entry is written in
  // the cycle after its merge and can take a new half only in the cycle after that, so the
  // stream needs four free entries although it holds three at the end of every cycle.
  task automatic early_halves(input int lone, output logic [63:0] word [12], output int lost_beat);
    for (int i = 0; i < lone; i++) begin
      present_write(2'd0, 1'b1, 8'(200 + i), 32'h2000_0000 | 32'(i), 1'b0, 8'd0, 32'h0);
      next_cycle();
    end
    for (int n = 0; n < 12; n++)
      word[n] = random64();
    lost_beat = -1;
    for (int n = 0; n < 12; n++) begin
      present_write(2'd1, 1'b1, 8'(n), word[n][31:0], 1'b1, 8'((n + 1) % 12), word[(n + 1) % 12][63:32]);
      next_cycle();
      if (pair_overflow === 1'b1 && lost_beat < 0)
        lost_beat = n - 1;
    end
    wait_cycles(4);
    if (pair_overflow === 1'b1 && lost_beat < 0)
      lost_beat = 12;
  endtask

  // Full buffer: oldest-first writes with the age order out of index order, insertions that
  // find no free entry, and the high-half search over a nearly full buffer
  task automatic test_full();
    logic [63:0] value [256];
    logic [7:0] order [MAX_DEPTH];
    logic [63:0] early_word [12];
    int lost_beat;

    drive.modulus = 32'hFFFD_E001;
    fill_macro_now(2'd1);
    fill_macro_now(2'd0);
    wait_cycles(4);

    // Fill every entry with complete words of macro 1, rows 0 to PAIR_DEPTH-1
    blocked_macro = 1;
    for (int i = 0; i < pair_depth; i++) begin
      value[i] = {32'h1000_0000 | 32'(i), 32'h2000_0000 | 32'(i)};
      present_write(2'd1, 1'b1, 8'(i), value[i][31:0], 1'b1, 8'(i), value[i][63:32]);
      step();
    end
    steps(3);
    if (held != pair_depth || pair_overflow !== 1'b0)
      fail($sformatf("the buffer should be full without overflow, the model holds %0d", held));

    // Free ten entries, oldest first, then refill them with newer rows, so that the lowest
    // entries are now the newest
    blocked_macro = -1;
    wait_cycles(10);
    blocked_macro = 1;
    for (int i = 0; i < 10; i++) begin
      value[100 + i] = {32'h3000_0000 | 32'(i), 32'h4000_0000 | 32'(i)};
      present_write(2'd1, 1'b1, 8'(100 + i), value[100 + i][31:0], 1'b1, 8'(100 + i), value[100 + i][63:32]);
      step();
    end
    steps(3);
    for (int i = 0; i < 10; i++) begin
      drain_expect(2'd1, 8'(i), value[i]);
      step();
    end

    // One free cycle at a time writes exactly the oldest entry: rows 10 and up, then 100 and up
    for (int i = 0; i < pair_depth; i++)
      order[i] = i < pair_depth - 10 ? 8'(10 + i) : 8'(100 + i - (pair_depth - 10));
    for (int k = 0; k < pair_depth; k++) begin
      blocked_macro = -1;
      next_cycle();
      blocked_macro = 1;
      step();
      drain_expect(2'd1, order[k], value[order[k]]);
      step();
      if (k + 1 < pair_depth) begin
        drain_expect(2'd1, order[k + 1], memory[1][order[k + 1]]);
        step();
      end
    end
    if (held != 0)
      fail($sformatf("the model still holds %0d entries", held));

    // Each entry in turn is the oldest, with newer entries below and above it. Rows 0 to k
    // take entries 0 to k, rows 0 to k-1 are written, and newer rows fill every other entry.
    for (int k = 0; k < pair_depth; k++) begin
      value[k] = random64();
      blocked_macro = 1;
      for (int i = 0; i <= k; i++) begin
        if (i == k)
          present_write(2'd1, 1'b1, 8'(i), value[k][31:0], 1'b1, 8'(i), value[k][63:32]);
        else
          present_random_write(2'd1, 1'b1, 8'(i), 1'b1, 8'(i));
        step();
      end
      blocked_macro = -1;
      wait_cycles(k);
      blocked_macro = 1;
      for (int i = 0; i < pair_depth - 1; i++) begin
        present_random_write(2'd1, 1'b1, 8'(100 + i), 1'b1, 8'(100 + i));
        step();
      end
      steps(2);
      blocked_macro = -1;
      next_cycle();
      blocked_macro = 1;
      step();
      drain_expect(2'd1, 8'(k), value[k]);
      step();
      drain_expect(2'd1, 8'd100, memory[1][100]);
      step();
      blocked_macro = -1;
      wait_written(60);
    end

    // A full buffer loses a further word and sets the sticky flag
    blocked_macro = 1;
    while (held < pair_depth) begin
      value[120 + held] = random64();
      present_write(2'd1, 1'b1, 8'(120 + held), value[120 + held][31:0], 1'b1, 8'(120 + held), value[120 + held][63:32]);
      step();
    end
    present_write(2'd1, 1'b1, 8'd200, 32'hDEAD_0001, 1'b1, 8'd200, 32'hDEAD_0002);
    step();
    step();
    if (pair_overflow !== 1'b1)
      fail("pair_overflow is not set after an insertion into a full buffer");
    steps(20);
    if (pair_overflow !== 1'b1)
      fail("pair_overflow did not stay set");

    // An entry that leaves in a cycle can't take an insertion in that cycle
    blocked_macro = -1;
    present_write(2'd1, 1'b1, 8'd201, 32'hBEEF_0001, 1'b0, 8'd0, 32'h0);
    next_cycle();
    blocked_macro = 1;
    present_write(2'd1, 1'b1, 8'd202, 32'hBEEF_0003, 1'b0, 8'd0, 32'h0);
    steps(3);
    if (model_holds(2'd1, 8'd201) || !model_holds(2'd1, 8'd202))
      fail("bench: the model should have lost row 201 and kept row 202");
    present_write(2'd1, 1'b0, 8'd0, 32'h0, 1'b1, 8'd202, 32'hBEEF_0004);
    step();
    blocked_macro = -1;
    wait_written(80);
    drain_expect(2'd1, 8'd200, memory[1][200]);
    next_cycle();
    drain_expect(2'd1, 8'd202, 64'hBEEF_0004_BEEF_0003);
    next_cycle();
    wait_cycles(4);

    // Reset clears the flag
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    wait_cycles(2);
    if (pair_overflow !== 1'b0)
      fail("pair_overflow is still set after reset");

    // Early automorphism halves fit beside PAIR_DEPTH-4 lone halves, and one more lone half
    // makes the high half of beat 2 find no free entry
    early_halves(pair_depth - 4, early_word, lost_beat);
    if (lost_beat >= 0)
      fail($sformatf("early halves beside %0d lone halves lost a half at beat %0d", pair_depth - 4, lost_beat));
    for (int n = 0; n < 12; n++) begin
      drain_expect(2'd1, 8'(n), early_word[n]);
      next_cycle();
    end
    for (int i = 0; i < pair_depth - 4; i++) begin
      present_write(2'd0, 1'b0, 8'd0, 32'h0, 1'b1, 8'(200 + i), 32'h2100_0000 | 32'(i));
      next_cycle();
    end
    wait_written(40);
    early_halves(pair_depth - 3, early_word, lost_beat);
    if (lost_beat != 2)
      fail($sformatf("early halves beside %0d lone halves should lose the high half of beat 2, lost at beat %0d",
                     pair_depth - 3, lost_beat));
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    wait_cycles(2);
    if (pair_overflow !== 1'b0)
      fail("pair_overflow is still set after reset");

    // Low halves in every entry, then the five oldest completed and written
    blocked_macro = 0;
    for (int i = 0; i < pair_depth; i++) begin
      present_write(2'd0, 1'b1, 8'(i), 32'h5000_0000 | 32'(i), 1'b0, 8'd0, 32'h0);
      step();
    end
    for (int i = 0; i < 5; i++) begin
      present_write(2'd0, 1'b0, 8'd0, 32'h0, 1'b1, 8'(i), 32'h5100_0000 | 32'(i));
      step();
    end
    blocked_macro = -1;
    wait_cycles(5);
    blocked_macro = 0;

    // High halves find the free entries below the held low halves
    for (int i = 0; i < 5; i++) begin
      present_write(2'd0, 1'b0, 8'd0, 32'h0, 1'b1, 8'(64 + i), 32'h6000_0000 | 32'(i));
      step();
    end
    steps(3);
    if (held != pair_depth || pair_overflow !== 1'b0)
      fail($sformatf("the buffer should be full without overflow, the model holds %0d", held));

    // One entry freed, then two new halves for it: the low half is kept and the high half lost
    for (int i = 0; i < 5; i++) begin
      present_write(2'd0, 1'b1, 8'(64 + i), 32'h6100_0000 | 32'(i), 1'b0, 8'd0, 32'h0);
      step();
    end
    blocked_macro = -1;
    next_cycle();
    blocked_macro = 0;
    steps(2);
    present_write(2'd0, 1'b1, 8'd80, 32'h7000_0000, 1'b1, 8'd81, 32'h7000_0001);
    step();
    step();
    if (pair_overflow !== 1'b1)
      fail("pair_overflow is not set when two halves find one free entry");
    if (!model_holds(2'd0, 8'd80) || model_holds(2'd0, 8'd81))
      fail("bench: the model should have kept row 80 and lost row 81");

    // Partners for every waiting half
    present_write(2'd0, 1'b0, 8'd0, 32'h0, 1'b1, 8'd80, 32'h7100_0000);
    step();
    for (int i = 5; i < pair_depth; i++) begin
      present_write(2'd0, 1'b0, 8'd0, 32'h0, 1'b1, 8'(i), 32'h5100_0000 | 32'(i));
      step();
    end
    blocked_macro = -1;
    wait_written(80);
    drain_all();
  endtask

  // Age order of every pair of buffer positions. The buffer is filled in order with lone low
  // halves, except two complete words in positions i and j. One free cycle must write the word
  // placed first. A newer word then takes the freed position, and the next free cycle must
  // write the other one, so both orders of the pair are seen with no third complete entry.
  task automatic test_age();
    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [63:0] third_word;

    drive.modulus = 32'hFFFD_E001;
    fill_macro_now(2'd1);
    wait_cycles(4);
    for (int i = 0; i < pair_depth; i++)
      for (int j = i + 1; j < pair_depth; j++) begin
        first_word = random64();
        second_word = random64();
        third_word = random64();
        blocked_macro = 1;
        for (int position = 0; position < pair_depth; position++) begin
          if (position == i)
            present_write(2'd1, 1'b1, 8'd200, first_word[31:0], 1'b1, 8'd200, first_word[63:32]);
          else if (position == j)
            present_write(2'd1, 1'b1, 8'd201, second_word[31:0], 1'b1, 8'd201, second_word[63:32]);
          else
            present_write(2'd1, 1'b1, 8'(position), random32(), 1'b0, 8'd0, 32'h0);
          step();
        end
        steps(2);

        blocked_macro = -1;
        next_cycle();
        blocked_macro = 1;
        step();
        drain_expect(2'd1, 8'd200, first_word);
        step();
        drain_expect(2'd1, 8'd201, memory[1][201]);
        present_write(2'd1, 1'b1, 8'd202, third_word[31:0], 1'b1, 8'd202, third_word[63:32]);
        step();
        steps(2);

        blocked_macro = -1;
        next_cycle();
        blocked_macro = 1;
        step();
        drain_expect(2'd1, 8'd201, second_word);
        step();
        drain_expect(2'd1, 8'd202, memory[1][202]);
        step();

        // Partners for the lone halves, then an empty buffer
        for (int position = 0; position < pair_depth; position++)
          if (position != i && position != j) begin
            present_write(2'd1, 1'b0, 8'd0, 32'h0, 1'b1, 8'(position), random32());
            step();
          end
        blocked_macro = -1;
        wait_written(60);
      end
    drain_all();
  endtask

  // Idle drain of the buffer across all macros, and entries that wait for a partner
  task automatic test_idle();
    int start;
    logic [1:0] macro;

    drive.modulus = 32'hFFFD_E001;
    for (int m = 0; m < 4; m++)
      fill_macro_now(2'(m));
    wait_cycles(4);

    // A lone complete word goes straight to its macro, and pair_busy is high for one cycle
    present_write(2'd3, 1'b1, 8'd5, 32'h0505_0001, 1'b1, 8'd5, 32'h0505_0002);
    next_cycle();
    next_cycle();
    if (pair_busy !== 1'b1)
      fail("pair_busy is low while a write is in the input register");
    next_cycle();
    if (pair_busy !== 1'b0)
      fail("pair_busy stays high after a direct write");

    // Macros 0 to 2 busy for 30 cycles, by a read, a drain and a fill, while 20 words for
    // them arrive and wait
    for (int i = 0; i < 30; i++) begin
      present_read(KIND_INVERSE, 2'd0, 8'(200 + i % 8), 10'd0);
      present_drain(2'd1, 8'(210 + i % 8));
      present_fill(2'd2, 8'(220 + i % 8), random64());
      if (i % 3 != 2) begin
        macro = 2'(random_below(3));
        present_random_write(macro, 1'b1, 8'(i), 1'b1, 8'(i));
      end
      next_cycle();
    end
    note($sformatf("idle: %0d entries held before the idle drain", held));
    start = cycle;
    wait_written(60);
    note($sformatf("idle: buffer empty %0d cycles later", cycle - start));

    // Lone halves keep pair_busy high until their partners come
    present_write(2'd2, 1'b1, 8'd150, 32'h1500_0001, 1'b0, 8'd0, 32'h0);
    next_cycle();
    present_write(2'd1, 1'b0, 8'd0, 32'h0, 1'b1, 8'd151, 32'h1510_0002);
    next_cycle();
    wait_cycles(100);
    if (pair_busy !== 1'b1 || held != 2)
      fail("two lone halves should keep the buffer busy");
    present_write(2'd2, 1'b0, 8'd0, 32'h0, 1'b1, 8'd150, 32'h1500_0002);
    next_cycle();
    present_write(2'd1, 1'b1, 8'd151, 32'h1510_0001, 1'b0, 8'd0, 32'h0);
    next_cycle();
    wait_written(20);
    drain_expect(2'd2, 8'd150, 64'h1500_0002_1500_0001);
    next_cycle();
    drain_expect(2'd1, 8'd151, 64'h1510_0002_1510_0001);
    next_cycle();
    drain_all();
  endtask

  // Read kinds back to back: forward, inverse and automorphism beats in consecutive cycles,
  // one free cycle before the next NTT beat, and kinds changing beat by beat
  task automatic test_kinds();
    logic [9:0] pair [4];
    logic [1:0] kind;
    logic [1:0] macro;
    logic [7:0] beat;
    logic [9:0] pair_index;

    drive.modulus = 32'h7FFF_F001;
    for (int m = 0; m < 4; m++)
      fill_macro_now(2'(m));
    wait_cycles(4);

    ntt_stage(KIND_FORWARD, 2'd0, 2'd1, 0, 64);
    ntt_stage(KIND_INVERSE, 2'd1, 2'd2, 64, 64);
    drive.galois = 13'd3;
    auto_schedule(13'd3);
    for (int n = 0; n < 64; n++) begin
      beat_pairs(n, pair);
      present_read(KIND_AUTO, 2'd2, 8'(random32()), pair[bank % 4]);
      next_cycle();
    end
    next_cycle();
    ntt_stage(KIND_FORWARD, 2'd3, 2'd0, 128, 64);
    ntt_stage(KIND_INVERSE, 2'd0, 2'd3, 0, 32);
    for (int n = 64; n < 96; n++) begin
      beat_pairs(n, pair);
      present_read(KIND_AUTO, 2'd1, 8'(random32()), pair[bank % 4]);
      next_cycle();
    end
    wait_written(200);

    // Kind, macro and row drawn every beat, with a free cycle after an automorphism beat
    // when an NTT beat follows
    for (int i = 0; i < 600; i++) begin
      kind = 2'(random_below(3));
      if (last_beat_auto && kind != KIND_AUTO) begin
        next_cycle();
      end
      macro = 2'(random32());
      beat = 8'(random32());
      pair_index = 10'(random32());
      present_read(kind, macro, beat, pair_index);
      next_cycle();
    end
    wait_cycles(8);
    drain_all();
  endtask

  // Random traffic on every port, with the model steering clear of overflow
  int phase_left = 0;
  int traffic_blocked = -1;
  int read_percent = 50;
  int drain_percent = 30;
  int fill_percent = 30;
  int write_percent = 60;
  int row_base = 0;
  int row_span = 16;
  bit pass_change = 1'b0;
  bit siege = 1'b0;
  int since_auto = 100;

  function automatic logic [7:0] traffic_row();
    return 8'(row_base + random_below(row_span));
  endfunction

  function automatic logic [1:0] traffic_macro();
    if (traffic_blocked >= 0 && chance(siege ? 85 : 50))
      return 2'(traffic_blocked);
    return 2'(random32());
  endfunction

  // Row of a held entry of the macro, or else one of the phase's rows
  function automatic logic [7:0] held_or_traffic_row(input logic [1:0] macro);
    int candidate;
    if (held != 0 && chance(40)) begin
      candidate = random_below(held);
      for (int i = 0; i < held; i++)
        if (held_macro[(candidate + i) % held] == macro)
          return held_row[(candidate + i) % held];
    end
    return traffic_row();
  endfunction

  // A phase is quiet, mixed, or a siege in which one macro is busy in every cycle and most
  // writes go to it, so that the buffer fills
  function automatic void new_phase();
    int mode;
    mode = random_below(4);
    siege = mode >= 2;
    traffic_blocked = (siege || chance(50)) ? random_below(4) : -1;
    read_percent = 20 + random_below(70);
    drain_percent = 10 + random_below(60);
    fill_percent = 5 + random_below(40);
    write_percent = mode == 0 ? 10 : siege ? 70 + random_below(31) : 30 + random_below(60);
    row_span = 1 << (1 + random_below(6));
    row_base = random_below(256 - row_span + 1);
    phase_left = 20 + random_below(siege ? 120 : 200);
    pass_change = chance(50);
  endfunction

  function automatic void random_write();
    int choice;
    int target;
    logic [1:0] macro;
    logic [7:0] lo_row;
    logic [7:0] hi_row;
    bit other;
    logic [7:0] other_row;

    // Partner halves first when many entries wait for one
    if (model_incomplete() > 6 || (model_incomplete() > 0 && chance(25))) begin
      target = random_below(held);
      for (int i = 0; i < held; i++) begin
        if (!(held_has_lo[(target + i) % held] && held_has_hi[(target + i) % held])) begin
          target = (target + i) % held;
          break;
        end
      end
      other = chance(30);
      other_row = traffic_row();
      if (!held_has_lo[target])
        present_random_write(held_macro[target], 1'b1, held_row[target], other, other_row);
      else
        present_random_write(held_macro[target], other, other_row, 1'b1, held_row[target]);
      return;
    end

    macro = traffic_macro();
    lo_row = held_or_traffic_row(macro);
    hi_row = held_or_traffic_row(macro);
    choice = random_below(100);
    if (choice < 40)
      present_random_write(macro, 1'b1, lo_row, 1'b1, lo_row);
    else if (choice < 55)
      present_random_write(macro, 1'b1, lo_row, 1'b0, hi_row);
    else if (choice < 70)
      present_random_write(macro, 1'b0, lo_row, 1'b1, hi_row);
    else
      present_random_write(macro, 1'b1, lo_row, 1'b1, hi_row);
  endfunction

  // Random requests of one cycle, on the ports that nothing else drives in it
  function automatic void random_cycle(input bit every_port);
    logic [1:0] kind;
    logic [1:0] read_macro;
    logic [1:0] drain_macro;
    logic [1:0] fill_macro;
    logic [7:0] row;
    bit read_on;
    bit drain_on;

    if (phase_left == 0)
      new_phase();
    phase_left--;
    since_auto++;
    if (pass_change && since_auto > 4) begin
      drive.galois = 13'(random32()) | 13'd1;
      drive.modulus = random32();
      pass_change = 1'b0;
    end

    read_on = !drive.rd_valid && (every_port || chance(read_percent));
    if (read_on) begin
      kind = 2'(random_below(3));
      if (pass_change)
        kind = 2'(random_below(2));
      if (last_beat_auto && kind != KIND_AUTO)
        kind = KIND_AUTO;
      if (kind == KIND_AUTO && pass_change)
        read_on = 1'b0;
    end
    if (read_on) begin
      read_macro = traffic_macro();
      row = held_or_traffic_row(read_macro);
      present_read(kind, read_macro, beat_of_row(kind, row), pair_of_row(row));
      if (chance(20))
        drive.rd_pair = 10'(random32());
      if (kind == KIND_AUTO)
        since_auto = 0;
    end

    drain_on = !drive.drain_valid && (every_port || chance(drain_percent));
    if (drain_on) begin
      drain_macro = traffic_macro();
      if (drive.rd_valid && drain_macro == drive.rd_macro)
        drain_macro = drain_macro ^ 2'd1;
      present_drain(drain_macro, held_or_traffic_row(drain_macro));
    end

    if (!drive.fill_valid && (every_port || chance(fill_percent))) begin
      fill_macro = traffic_macro();
      for (int i = 0; i < 4 && ((drive.rd_valid && fill_macro == drive.rd_macro)
                                || (drive.drain_valid && fill_macro == drive.drain_macro)); i++)
        fill_macro = fill_macro + 2'd1;
      row = held_or_traffic_row(fill_macro);
      present_fill(fill_macro, row, random64());
    end

    if (siege && !(drive.rd_valid && drive.rd_macro == 2'(traffic_blocked))
        && !(drive.drain_valid && drive.drain_macro == 2'(traffic_blocked))
        && !(drive.fill_valid && drive.fill_macro == 2'(traffic_blocked))) begin
      if (!drive.drain_valid)
        present_drain(2'(traffic_blocked), held_or_traffic_row(2'(traffic_blocked)));
      else if (!drive.fill_valid && !(drive.rd_valid && drive.rd_macro == 2'(traffic_blocked))) begin
        row = held_or_traffic_row(2'(traffic_blocked));
        present_fill(2'(traffic_blocked), row, random64());
      end
    end

    if (!drive.wr_lo_valid && !drive.wr_hi_valid && (every_port || chance(write_percent)) && held + 2 <= pair_depth)
      random_write();
  endfunction

  // Partner halves for everything that waits, then an idle buffer
  task automatic complete_held();
    int limit;
    limit = 0;
    while (model_incomplete() != 0 && limit < 100) begin
      for (int i = 0; i < held; i++)
        if (!(held_has_lo[i] && held_has_hi[i])) begin
          present_random_write(held_macro[i], !held_has_lo[i], held_row[i], !held_has_hi[i], held_row[i]);
          break;
        end
      next_cycle();
      limit++;
    end
    wait_written(100);
  endtask

  // A reset of 1 to 40 cycles with traffic on every port during it and in the first cycle
  // after it
  task automatic random_reset();
    int length;
    length = 1 + random_below(40);
    rst_n = 1'b0;
    traffic_on = 1'b1;
    repeat (length - 1)
      next_cycle();
    traffic_every_port = 1'b1;
    next_cycle();
    traffic_every_port = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic test_random();
    int resets;
    drive.modulus = random32();
    drive.galois = 13'(random32()) | 13'd1;
    for (int m = 0; m < 4; m++)
      fill_macro_now(2'(m));
    wait_cycles(4);
    resets = 0;
    traffic_on = 1'b1;
    for (int i = 0; i < 8000; i++) begin
      if (resets_option != 0 && chance(1) && random_below(4) == 0) begin
        random_reset();
        resets++;
      end
      next_cycle();
    end
    traffic_on = 1'b0;
    next_cycle();
    note($sformatf("random: %0d resets, %0d halves lost, peak %0d entries", resets, lost_halves, peak_held));
    if (lost_halves != 0)
      fail("random traffic lost halves");
    complete_held();
    drain_all();
  endtask

  // Resets in mid-traffic with every valid high, each followed by an access of every port in
  // the first cycle after it
  task automatic test_reset();
    logic [9:0] pair [4];

    drive.modulus = 32'hFFFD_E001;
    for (int m = 0; m < 4; m++)
      fill_macro_now(2'(m));
    wait_cycles(4);

    // Cut a stage with its write-backs and a fill and drain at every offset of the pipeline
    for (int offset = 0; offset < 12; offset++) begin
      start_fill(2'd2, 1);
      start_drain(2'd3, 1);
      ntt_stage(KIND_FORWARD, 2'd0, 2'd1, 0, 20 + offset);
      rst_n = 1'b0;
      write_queue.delete();
      fill_active = 1'b0;
      drain_active = 1'b0;
      traffic_on = 1'b1;
      traffic_every_port = 1'b1;
      repeat (offset % 3 == 0 ? 1 : offset)
        next_cycle();
      rst_n = 1'b1;
      traffic_every_port = 1'b0;
      traffic_on = 1'b0;
      wait_cycles(4);
      complete_held();
    end

    // Cut an automorphism pass with a buffer of waiting halves, by a reset of 32 cycles
    drive.galois = 13'd17;
    auto_schedule(13'd17);
    for (int n = 0; n < 30; n++) begin
      beat_pairs(n, pair);
      present_read(KIND_AUTO, 2'd1, 8'd0, pair[bank % 4]);
      present_write(2'd3, 1'b1, 8'(n), random32(), 1'b0, 8'd0, 32'h0);
      next_cycle();
    end
    rst_n = 1'b0;
    wait_cycles(31);
    traffic_on = 1'b1;
    traffic_every_port = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    traffic_every_port = 1'b0;
    traffic_on = 1'b0;
    wait_cycles(4);
    complete_held();

    // Random traffic cut by random resets
    traffic_on = 1'b1;
    for (int k = 0; k < 12; k++) begin
      wait_cycles(50 + random_below(300));
      random_reset();
    end
    traffic_on = 1'b0;
    wait_cycles(2);
    complete_held();
    drain_all();
  endtask
