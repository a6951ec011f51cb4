// Reference model of the bank partition, one call per clk cycle

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_INVERSE = 2'd1;
  localparam logic [1:0] KIND_AUTO = 2'd2;
  localparam int MAX_DEPTH = 32;

  // Inputs as they sit in the bank input register
  typedef struct packed {
    logic        rd_valid;
    logic [1:0]  rd_kind;
    logic [1:0]  rd_macro;
    logic [7:0]  rd_beat;
    logic [9:0]  rd_pair;
    logic [12:0] galois;
    logic [31:0] modulus;
    logic [1:0]  wr_macro;
    logic        wr_lo_valid;
    logic        wr_hi_valid;
    logic [7:0]  wr_lo_row;
    logic [7:0]  wr_hi_row;
    logic [31:0] wr_lo_data;
    logic [31:0] wr_hi_data;
    logic        fill_valid;
    logic [1:0]  fill_macro;
    logic [7:0]  fill_row;
    logic [63:0] fill_data;
    logic        drain_valid;
    logic [1:0]  drain_macro;
    logic [7:0]  drain_row;
  } bank_inputs_t;

  // Macro contents
  logic [63:0] memory [4][256];
  bit known [4][256];

  // Pairing buffer, oldest entry first
  int held = 0;
  logic [1:0] held_macro [MAX_DEPTH];
  logic [7:0] held_row [MAX_DEPTH];
  bit held_has_lo [MAX_DEPTH];
  bit held_has_hi [MAX_DEPTH];
  logic [31:0] held_lo [MAX_DEPTH];
  logic [31:0] held_hi [MAX_DEPTH];
  bit overflow_state = 1'b0;

  // Macro writes of the last cycle. A reset at the next edge drops them.
  bit pending_write [4];
  logic [7:0] pending_row [4];
  logic [63:0] pending_data [4];

  // Expected outputs, by cycle modulo 8
  bit slot_ntt [8];
  bit slot_auto [8];
  logic [63:0] slot_rd [8];
  bit slot_rd_known [8];
  logic [10:0] slot_lo_dest [8];
  logic [10:0] slot_hi_dest [8];
  bit slot_drain [8];
  logic [63:0] slot_drain_data [8];
  bit slot_drain_known [8];
  bit busy_now = 1'b0;
  bit busy_next = 1'b0;
  bit overflow_now = 1'b0;
  bit overflow_next = 1'b0;

  // Counts for the summary
  int forwarded_reads = 0;
  int buffer_writes = 0;
  int direct_writes = 0;
  int merges = 0;
  int placements = 0;
  int lost_halves = 0;
  int peak_held = 0;

  // Address rules of the specification
  function automatic logic [2:0] word_bank(input logic [10:0] word);
    return word[2:0] ^ {word[10], 2'b00};
  endfunction

  function automatic logic [10:0] source_word(input logic [9:0] pair);
    return (pair[2:0] == bank_id) ? {1'b0, pair} : {1'b1, pair};
  endfunction

  function automatic logic [7:0] read_row(input logic [1:0] kind, input logic [7:0] beat, input logic [9:0] pair);
    logic [10:0] word;
    case (kind)
      KIND_FORWARD: return {bank_id[2] != beat[0], beat[7:1]};
      KIND_INVERSE: return beat;
      default: begin
        word = source_word(pair);
        return word[10:3];
      end
    endcase
  endfunction

  function automatic void auto_destinations(input logic [10:0] word, input logic [12:0] galois,
                                            output logic [10:0] lo_dest, output bit lo_negate,
                                            output logic [10:0] hi_dest, output bit hi_negate);
    logic [11:0] t;
    logic [12:0] u;
    t = 12'((24'(word) * 24'(galois)) % 4096);
    u = 13'((14'(t) * 2 + 14'(galois)) % 8192);
    lo_dest = t[10:0];
    lo_negate = t[11];
    hi_dest = u[11:1];
    hi_negate = u[12];
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value, input logic [31:0] modulus, input bit flag);
    return (flag && value != 0) ? modulus - value : value;
  endfunction

  // Model state after reset
  function automatic void model_clear();
    held = 0;
    overflow_state = 1'b0;
    for (int m = 0; m < 4; m++)
      pending_write[m] = 1'b0;
  endfunction

  function automatic void clear_slot(input int index);
    slot_ntt[index] = 1'b0;
    slot_auto[index] = 1'b0;
    slot_rd[index] = '0;
    slot_rd_known[index] = 1'b1;
    slot_lo_dest[index] = '0;
    slot_hi_dest[index] = '0;
    slot_drain[index] = 1'b0;
    slot_drain_data[index] = '0;
    slot_drain_known[index] = 1'b1;
  endfunction

  function automatic void model_init();
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r++) begin
        memory[m][r] = '0;
        known[m][r] = 1'b0;
      end
    for (int i = 0; i < 8; i++)
      clear_slot(i);
    model_clear();
  endfunction

  function automatic void schedule_write(input logic [1:0] macro, input logic [7:0] row, input logic [63:0] data);
    if (pending_write[macro])
      fail($sformatf("model: two writes to macro %0d in one cycle (illegal input combination)", macro));
    pending_write[macro] = 1'b1;
    pending_row[macro] = row;
    pending_data[macro] = data;
  endfunction

  function automatic int find_entry(input logic [1:0] macro, input logic [7:0] row);
    for (int i = 0; i < held; i++)
      if (held_macro[i] == macro && held_row[i] == row)
        return i;
    return -1;
  endfunction

  // A rising edge with rst_n low
  function automatic void model_reset(input int now);
    int index;
    model_clear();
    index = now % 8;
    slot_ntt[index] = 1'b0;
    slot_auto[index] = 1'b0;
    slot_drain[index] = 1'b0;
    for (int later = 1; later <= 4; later++)
      clear_slot((now + later) % 8);
    busy_now = 1'b0;
    busy_next = 1'b0;
    overflow_now = 1'b0;
    overflow_next = 1'b0;
  endfunction

  // One cycle of arbitration on the contents of the input register
  function automatic void model_step(input bank_inputs_t in, input int now);
    bit macro_busy [4];
    int forward_index;
    int oldest_index;
    int lo_match;
    int hi_match;
    int held_start;
    int free_entries;
    bit same_row;
    bit direct;
    bit lo_place;
    bit hi_place;
    bit complete_in_target;
    bit leaving [MAX_DEPTH];
    bit merged [MAX_DEPTH];
    logic [7:0] row;
    logic [63:0] word;
    bit word_known;
    logic [10:0] source;
    logic [10:0] lo_dest;
    logic [10:0] hi_dest;
    bit lo_negate;
    bit hi_negate;
    int kept;
    int slot;

    // Writes of the last cycle reach their macros
    for (int m = 0; m < 4; m++)
      if (pending_write[m]) begin
        memory[m][pending_row[m]] = pending_data[m];
        known[m][pending_row[m]] = 1'b1;
        pending_write[m] = 1'b0;
      end

    held_start = held;
    for (int i = 0; i < MAX_DEPTH; i++) begin
      leaving[i] = 1'b0;
      merged[i] = 1'b0;
    end
    for (int m = 0; m < 4; m++)
      macro_busy[m] = (in.rd_valid && in.rd_macro == 2'(m)) || (in.drain_valid && in.drain_macro == 2'(m))
                      || (in.fill_valid && in.fill_macro == 2'(m));

    // Compute read, from a complete entry of its row or from the macro
    forward_index = -1;
    if (in.rd_valid) begin
      row = read_row(in.rd_kind, in.rd_beat, in.rd_pair);
      for (int i = 0; i < held; i++)
        if (held_has_lo[i] && held_has_hi[i] && held_macro[i] == in.rd_macro && held_row[i] == row)
          forward_index = i;
      if (forward_index >= 0) begin
        word = {held_hi[forward_index], held_lo[forward_index]};
        word_known = 1'b1;
        schedule_write(in.rd_macro, row, word);
        leaving[forward_index] = 1'b1;
        forwarded_reads++;
      end
      else begin
        word = memory[in.rd_macro][row];
        word_known = known[in.rd_macro][row];
      end
      slot = (now + 3) % 8;
      if (!slot_auto[slot]) begin
        slot_rd[slot] = word;
        slot_rd_known[slot] = word_known;
      end
      if (in.rd_kind == KIND_AUTO) begin
        source = source_word(in.rd_pair);
        auto_destinations(source, in.galois, lo_dest, lo_negate, hi_dest, hi_negate);
        slot = (now + 4) % 8;
        slot_auto[slot] = 1'b1;
        slot_rd[slot] = {negate(word[63:32], in.modulus, hi_negate), negate(word[31:0], in.modulus, lo_negate)};
        slot_rd_known[slot] = word_known;
        slot_lo_dest[slot] = lo_dest;
        slot_hi_dest[slot] = hi_dest;
      end
      else begin
        slot_ntt[(now + 3) % 8] = 1'b1;
      end
    end

    // Drain read, from the macro alone
    if (in.drain_valid) begin
      slot = (now + 3) % 8;
      slot_drain[slot] = 1'b1;
      slot_drain_data[slot] = memory[in.drain_macro][in.drain_row];
      slot_drain_known[slot] = known[in.drain_macro][in.drain_row];
    end

    // Fill write
    if (in.fill_valid)
      schedule_write(in.fill_macro, in.fill_row, in.fill_data);

    // Oldest complete entry whose macro is free
    oldest_index = -1;
    for (int i = 0; i < held && oldest_index < 0; i++)
      if (held_has_lo[i] && held_has_hi[i] && !macro_busy[held_macro[i]])
        oldest_index = i;
    if (oldest_index >= 0) begin
      schedule_write(held_macro[oldest_index], held_row[oldest_index], {held_hi[oldest_index], held_lo[oldest_index]});
      leaving[oldest_index] = 1'b1;
      buffer_writes++;
    end

    // Arriving compute write
    lo_match = in.wr_lo_valid ? find_entry(in.wr_macro, in.wr_lo_row) : -1;
    hi_match = in.wr_hi_valid ? find_entry(in.wr_macro, in.wr_hi_row) : -1;
    same_row = in.wr_lo_valid && in.wr_hi_valid && in.wr_lo_row == in.wr_hi_row;
    complete_in_target = 1'b0;
    for (int i = 0; i < held; i++)
      if (held_has_lo[i] && held_has_hi[i] && held_macro[i] == in.wr_macro)
        complete_in_target = 1'b1;
    direct = same_row && lo_match < 0 && !macro_busy[in.wr_macro] && !complete_in_target;
    if (direct) begin
      schedule_write(in.wr_macro, in.wr_lo_row, {in.wr_hi_data, in.wr_lo_data});
      direct_writes++;
    end
    if (lo_match >= 0) begin
      held_lo[lo_match] = in.wr_lo_data;
      held_has_lo[lo_match] = 1'b1;
      merged[lo_match] = 1'b1;
      merges++;
    end
    if (hi_match >= 0) begin
      held_hi[hi_match] = in.wr_hi_data;
      held_has_hi[hi_match] = 1'b1;
      merged[hi_match] = 1'b1;
      merges++;
    end
    lo_place = in.wr_lo_valid && lo_match < 0 && !direct;
    hi_place = in.wr_hi_valid && hi_match < 0 && !direct && !same_row;

    // Leaving entries go, unless a half merged into them in this cycle
    kept = 0;
    for (int i = 0; i < held; i++)
      if (!(leaving[i] && !merged[i])) begin
        held_macro[kept] = held_macro[i];
        held_row[kept] = held_row[i];
        held_has_lo[kept] = held_has_lo[i];
        held_has_hi[kept] = held_has_hi[i];
        held_lo[kept] = held_lo[i];
        held_hi[kept] = held_hi[i];
        kept++;
      end
    held = kept;

    // New entries, counted against the entries free at the start of the cycle
    free_entries = pair_depth - held_start;
    if (lo_place) begin
      if (free_entries > 0) begin
        held_macro[held] = in.wr_macro;
        held_row[held] = in.wr_lo_row;
        held_has_lo[held] = 1'b1;
        held_lo[held] = in.wr_lo_data;
        held_has_hi[held] = same_row;
        held_hi[held] = in.wr_hi_data;
        held++;
        free_entries--;
        placements++;
      end
      else begin
        overflow_state = 1'b1;
        lost_halves += same_row ? 2 : 1;
      end
    end
    if (hi_place) begin
      if (free_entries > 0) begin
        held_macro[held] = in.wr_macro;
        held_row[held] = in.wr_hi_row;
        held_has_lo[held] = 1'b0;
        held_lo[held] = '0;
        held_has_hi[held] = 1'b1;
        held_hi[held] = in.wr_hi_data;
        held++;
        placements++;
      end
      else begin
        overflow_state = 1'b1;
        lost_halves++;
      end
    end
    if (held > peak_held)
      peak_held = held;

    // Registered status outputs of the next cycle
    busy_next = held_start > 0 || in.wr_lo_valid || in.wr_hi_valid;
    overflow_next = overflow_state;
  endfunction

  // Held entries of one macro and row, for the tests
  function automatic bit model_holds(input logic [1:0] macro, input logic [7:0] row);
    return find_entry(macro, row) >= 0;
  endfunction

  function automatic int model_incomplete();
    int count;
    count = 0;
    for (int i = 0; i < held; i++)
      if (!(held_has_lo[i] && held_has_hi[i]))
        count++;
    return count;
  endfunction
