// Write pairing buffer of one bank. It holds compute writes that can't reach their macro at
// once, and automorphism halves that wait for their partner, as entries of macro, row and two
// halves. An arrival whose macro and row match an entry merges into it (the newer half wins).
// Each cycle a complete entry on the row of the compute read is forwarded to the read and
// written back through the read macro's port, and the oldest complete entry whose macro port
// is free is written back too.
module pmem_bank_pair #(
  parameter int DEPTH = pmem_pkg::PAIR_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Arriving compute write
  input  logic [1:0]  in_macro,
  input  logic        in_lo_valid,
  input  logic [7:0]  in_lo_row,
  input  logic [31:0] in_lo_data,
  input  logic        in_hi_valid,
  input  logic [7:0]  in_hi_row,
  input  logic [31:0] in_hi_data,

  // Compute read and macro ports
  input  logic        read_valid,
  input  logic [1:0]  read_macro,
  input  logic [7:0]  read_row,
  input  logic [3:0]  macro_free,

  // Arrival written straight to its macro
  output logic        direct,

  // Entry forwarded to the compute read
  output logic        forward,
  output logic [63:0] forward_data,

  // Oldest complete entry of a free macro
  output logic        oldest_valid,
  output logic [1:0]  oldest_macro,
  output logic [7:0]  oldest_row,
  output logic [63:0] oldest_data,

  output logic        occupied,
  output logic        overflow
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Position of the age bit of entries i < j
  function automatic int age_index(input int i, input int j);
    return i * DEPTH - (i * (i + 1)) / 2 + j - i - 1;
  endfunction

  // Entry state
  logic [DEPTH-1:0]       lo_valid_q;
  logic [DEPTH-1:0]       hi_valid_q;
  logic [DEPTH-1:0][1:0]  entry_macro;
  logic [DEPTH-1:0][7:0]  entry_row;
  logic [DEPTH-1:0][31:0] entry_lo;
  logic [DEPTH-1:0][31:0] entry_hi;
  logic [PAIRS-1:0]       older_q;
  logic                   overflow_q;

  // Per-entry decode
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_complete;
  logic [DEPTH-1:0] lo_match;
  logic [DEPTH-1:0] hi_match;
  logic [DEPTH-1:0] read_hit;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] complete_in_macro;

  assign entry_valid = lo_valid_q | hi_valid_q;
  assign entry_complete = lo_valid_q & hi_valid_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lo_match[i] = entry_valid[i] && entry_macro[i] == in_macro && entry_row[i] == in_lo_row;
      hi_match[i] = entry_valid[i] && entry_macro[i] == in_macro && entry_row[i] == in_hi_row;
      read_hit[i] = entry_complete[i] && read_valid && entry_macro[i] == read_macro && entry_row[i] == read_row;
      candidate[i] = entry_complete[i] && macro_free[entry_macro[i]];
      complete_in_macro[i] = entry_complete[i] && entry_macro[i] == in_macro;
    end
  end

  // Arrival handling
  logic lo_merge;
  logic hi_merge;
  logic same_row;
  logic lo_place;
  logic hi_place;

  assign lo_merge = in_lo_valid && |lo_match;
  assign hi_merge = in_hi_valid && |hi_match;
  assign same_row = in_lo_valid && in_hi_valid && in_lo_row == in_hi_row;
  assign direct = same_row && !lo_merge && macro_free[in_macro] && !(|complete_in_macro);
  assign lo_place = in_lo_valid && !lo_merge && !direct;
  assign hi_place = in_hi_valid && !hi_merge && !direct && !same_row;

  // Lowest and highest free entries
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] last_free;
  logic             seen_low;
  logic             seen_high;

  always_comb begin
    seen_low = 1'b0;
    seen_high = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = !entry_valid[i] && !seen_low;
      seen_low = seen_low || !entry_valid[i];
      last_free[DEPTH-1-i] = !entry_valid[DEPTH-1-i] && !seen_high;
      seen_high = seen_high || !entry_valid[DEPTH-1-i];
    end
  end

  // The low half takes the lowest free entry and the high half the highest, so that two
  // entries placed together need no search and the lower index is the older one.
  logic             single_free;
  logic [DEPTH-1:0] place_lo;
  logic [DEPTH-1:0] place_hi;
  logic [DEPTH-1:0] place;
  logic [DEPTH-1:0] write_lo;
  logic [DEPTH-1:0] write_hi;
  logic             lost;

  assign single_free = first_free == last_free;
  assign place_lo = lo_place ? first_free : '0;
  assign place_hi = (hi_place && !(lo_place && single_free)) ? last_free : '0;
  assign place = place_lo | place_hi;
  assign write_lo = in_lo_valid ? (lo_merge ? lo_match : place_lo) : '0;
  assign write_hi = in_hi_valid ? (hi_merge ? hi_match : (same_row ? place_lo : place_hi)) : '0;
  assign lost = ((lo_place || hi_place) && !(|first_free)) || (lo_place && hi_place && single_free);

  // Oldest candidate
  logic [DEPTH-1:0] oldest;
  logic             blocked;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      blocked = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          blocked = blocked || (candidate[j] && older_q[age_index(j, i)]);
        end
        else if (j > i) begin
          blocked = blocked || (candidate[j] && !older_q[age_index(i, j)]);
        end
      end
      oldest[i] = candidate[i] && !blocked;
    end
  end

  // Leaving entries. The two selects never name one entry, because the read macro is not free.
  logic [DEPTH-1:0] release_entry;

  assign forward = |read_hit;
  assign oldest_valid = |candidate;

  always_comb begin
    forward_data = '0;
    oldest_macro = '0;
    oldest_row = '0;
    oldest_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_data = forward_data | ({64{read_hit[i]}} & {entry_hi[i], entry_lo[i]});
      oldest_macro = oldest_macro | ({2{oldest[i]}} & entry_macro[i]);
      oldest_row = oldest_row | ({8{oldest[i]}} & entry_row[i]);
      oldest_data = oldest_data | ({64{oldest[i]}} & {entry_hi[i], entry_lo[i]});
    end
  end

  // A leaving entry that takes a merge in the same cycle stays, and is written again later
  // with the newer half.
  assign release_entry = (read_hit | oldest) & ~(write_lo | write_hi);

  // Valid bits and overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_valid_q <= '0;
      hi_valid_q <= '0;
      overflow_q <= 1'b0;
    end
    else begin
      lo_valid_q <= write_lo | (lo_valid_q & ~release_entry);
      hi_valid_q <= write_hi | (hi_valid_q & ~release_entry);
      overflow_q <= overflow_q || lost;
    end
  end

  // Age order, set when an entry is placed
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (place[j]) begin
          older_q[age_index(i, j)] <= 1'b1;
        end
        else if (place[i]) begin
          older_q[age_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Entry fields behind clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       place_clk;
    logic       lo_clk;
    logic       hi_clk;
    logic [1:0] macro_q;
    logic [7:0] row_q;
    logic [31:0] lo_q;
    logic [31:0] hi_q;

    pmem_clock_gate u_place_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (place[i]),
      .test_mode (test_mode),
      .gclk      (place_clk)
    );

    pmem_clock_gate u_lo_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_lo[i]),
      .test_mode (test_mode),
      .gclk      (lo_clk)
    );

    pmem_clock_gate u_hi_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_hi[i]),
      .test_mode (test_mode),
      .gclk      (hi_clk)
    );

    always_ff @(posedge place_clk) begin
      macro_q <= in_macro;
      row_q <= place_lo[i] ? in_lo_row : in_hi_row;
    end

    always_ff @(posedge lo_clk) begin
      lo_q <= in_lo_data;
    end

    always_ff @(posedge hi_clk) begin
      hi_q <= in_hi_data;
    end

    assign entry_macro[i] = macro_q;
    assign entry_row[i] = row_q;
    assign entry_lo[i] = lo_q;
    assign entry_hi[i] = hi_q;
  end

  assign occupied = |entry_valid;
  assign overflow = overflow_q;

endmodule
