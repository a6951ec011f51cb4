// Bank partition: the four coefficient macros of one bank (P0A, P0B, P1A, P1B) with read
// address generation, the write pairing buffer and automorphism negation. Every input is
// registered at the partition edge, and in the next cycle each macro port is given to a
// compute read (served from the buffer when it holds the row), a drain read, a fill write,
// or a compute write from the buffer or straight from the input register, in that order.
// NTT and drain data leave three cycles after the input register, automorphism data four.
module pmem_bank #(
  parameter int PAIR_DEPTH = pmem_pkg::PAIR_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        scan_out,
  input  logic [2:0]  bank_id,
  input  logic        rd_valid,
  input  logic [1:0]  rd_kind,
  input  logic [1:0]  rd_macro,
  input  logic [7:0]  rd_beat,
  input  logic [9:0]  rd_pair,
  input  logic [12:0] pass_galois,
  input  logic [31:0] pass_modulus,
  input  logic [1:0]  wr_macro,
  input  logic        wr_lo_valid,
  input  logic        wr_hi_valid,
  input  logic [7:0]  wr_lo_row,
  input  logic [7:0]  wr_hi_row,
  input  logic [31:0] wr_lo_data,
  input  logic [31:0] wr_hi_data,
  input  logic        fill_valid,
  input  logic [1:0]  fill_macro,
  input  logic [7:0]  fill_row,
  input  logic [63:0] fill_data,
  input  logic        drain_valid,
  input  logic [1:0]  drain_macro,
  input  logic [7:0]  drain_row,
  output logic        rd_data_valid,
  output logic        rd_data_auto,
  output logic [63:0] rd_data,
  output logic [10:0] rd_lo_dest,
  output logic [10:0] rd_hi_dest,
  output logic        drain_data_valid,
  output logic [63:0] drain_data,
  output logic        pair_busy,
  output logic        pair_overflow
);

  import pmem_pkg::*;

  // Chains are stitched after synthesis
  assign scan_out = 1'b0;

  // Input register
  logic        rd_valid_q;
  logic        wr_lo_valid_q;
  logic        wr_hi_valid_q;
  logic        fill_valid_q;
  logic        drain_valid_q;
  logic [2:0]  bank_id_q;
  logic [1:0]  rd_kind_q;
  logic [1:0]  rd_macro_q;
  logic [7:0]  rd_beat_q;
  logic [9:0]  rd_pair_q;
  logic [12:0] galois_q;
  logic [31:0] modulus_q;
  logic [1:0]  wr_macro_q;
  logic [7:0]  wr_lo_row_q;
  logic [7:0]  wr_hi_row_q;
  logic [31:0] wr_lo_data_q;
  logic [31:0] wr_hi_data_q;
  logic [1:0]  fill_macro_q;
  logic [7:0]  fill_row_q;
  logic [63:0] fill_data_q;
  logic [1:0]  drain_macro_q;
  logic [7:0]  drain_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      wr_lo_valid_q <= 1'b0;
      wr_hi_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
    end
    else begin
      rd_valid_q <= rd_valid;
      wr_lo_valid_q <= wr_lo_valid;
      wr_hi_valid_q <= wr_hi_valid;
      fill_valid_q <= fill_valid;
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
    rd_kind_q <= rd_kind;
    rd_macro_q <= rd_macro;
    rd_beat_q <= rd_beat;
    rd_pair_q <= rd_pair;
    galois_q <= pass_galois;
    modulus_q <= pass_modulus;
    wr_macro_q <= wr_macro;
    wr_lo_row_q <= wr_lo_row;
    wr_hi_row_q <= wr_hi_row;
    wr_lo_data_q <= wr_lo_data;
    wr_hi_data_q <= wr_hi_data;
    fill_macro_q <= fill_macro;
    fill_row_q <= fill_row;
    fill_data_q <= fill_data;
    drain_macro_q <= drain_macro;
    drain_row_q <= drain_row;
  end

  // Address generation
  logic [7:0]  read_row;
  logic [10:0] lo_dest;
  logic [10:0] hi_dest;
  logic        lo_negate;
  logic        hi_negate;

  pmem_bank_addr u_addr (
    .clk       (clk),
    .bank_id   (bank_id_q),
    .kind      (rd_kind_q),
    .beat      (rd_beat_q),
    .pair      (rd_pair_q),
    .galois    (galois_q),
    .row       (read_row),
    .lo_dest   (lo_dest),
    .lo_negate (lo_negate),
    .hi_dest   (hi_dest),
    .hi_negate (hi_negate)
  );

  // Requests per macro
  logic [3:0] read_request;
  logic [3:0] drain_request;
  logic [3:0] fill_request;
  logic [3:0] macro_free;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_request[m] = rd_valid_q && rd_macro_q == 2'(m);
      drain_request[m] = drain_valid_q && drain_macro_q == 2'(m);
      fill_request[m] = fill_valid_q && fill_macro_q == 2'(m);
    end
  end

  assign macro_free = ~(read_request | drain_request | fill_request);

  // Pairing buffer
  logic        direct;
  logic        forward;
  logic [63:0] forward_data;
  logic        oldest_valid;
  logic [1:0]  oldest_macro;
  logic [7:0]  oldest_row;
  logic [63:0] oldest_data;
  logic        pair_occupied;

  pmem_bank_pair #(
    .DEPTH (PAIR_DEPTH)
  ) u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_macro     (wr_macro_q),
    .in_lo_valid  (wr_lo_valid_q),
    .in_lo_row    (wr_lo_row_q),
    .in_lo_data   (wr_lo_data_q),
    .in_hi_valid  (wr_hi_valid_q),
    .in_hi_row    (wr_hi_row_q),
    .in_hi_data   (wr_hi_data_q),
    .read_valid   (rd_valid_q),
    .read_macro   (rd_macro_q),
    .read_row     (read_row),
    .macro_free   (macro_free),
    .direct       (direct),
    .forward      (forward),
    .forward_data (forward_data),
    .oldest_valid (oldest_valid),
    .oldest_macro (oldest_macro),
    .oldest_row   (oldest_row),
    .oldest_data  (oldest_data),
    .occupied     (pair_occupied),
    .overflow     (pair_overflow)
  );

  // Port resolution into the macro input registers
  logic [3:0]       buffer_write;
  logic [3:0]       direct_write;
  logic [3:0]       ram_ce;
  logic [3:0]       ram_we;
  logic [3:0][7:0]  ram_addr;
  logic [3:0][63:0] ram_wdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      buffer_write[m] = oldest_valid && oldest_macro == 2'(m);
      direct_write[m] = direct && wr_macro_q == 2'(m);
      ram_ce[m] = read_request[m] || drain_request[m] || fill_request[m] || buffer_write[m] || direct_write[m];
      if (read_request[m]) begin
        ram_we[m] = forward;
        ram_addr[m] = read_row;
      end
      else if (drain_request[m]) begin
        ram_we[m] = 1'b0;
        ram_addr[m] = drain_row_q;
      end
      else if (fill_request[m]) begin
        ram_we[m] = 1'b1;
        ram_addr[m] = fill_row_q;
      end
      else if (buffer_write[m]) begin
        ram_we[m] = 1'b1;
        ram_addr[m] = oldest_row;
      end
      else begin
        ram_we[m] = direct_write[m];
        ram_addr[m] = wr_lo_row_q;
      end
      if (fill_request[m]) begin
        ram_wdata[m] = fill_data_q;
      end
      else if (direct_write[m]) begin
        ram_wdata[m] = {wr_hi_data_q, wr_lo_data_q};
      end
      else if (read_request[m]) begin
        ram_wdata[m] = forward_data;
      end
      else begin
        ram_wdata[m] = oldest_data;
      end
    end
  end

  // Macro input registers
  logic [3:0]       ram_ce_q;
  logic [3:0]       ram_we_q;
  logic [3:0][7:0]  ram_addr_q;
  logic [3:0][63:0] ram_wdata_q;
  logic [3:0][63:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce_q <= '0;
      ram_we_q <= '0;
    end
    else begin
      ram_ce_q <= ram_ce;
      ram_we_q <= ram_we;
    end
  end

  // The address registers load only for an access and the data registers
  // only for a write, since the macro ignores both otherwise.
  for (genvar m = 0; m < 4; m++) begin : g_port
    logic addr_clk;
    logic wdata_clk;

    pmem_clock_gate u_addr_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (ram_ce[m]),
      .test_mode (test_mode),
      .gclk      (addr_clk)
    );

    pmem_clock_gate u_wdata_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (ram_we[m]),
      .test_mode (test_mode),
      .gclk      (wdata_clk)
    );

    always_ff @(posedge addr_clk) begin
      ram_addr_q[m] <= ram_addr[m];
    end

    always_ff @(posedge wdata_clk) begin
      ram_wdata_q[m] <= ram_wdata[m];
    end
  end

  // Macros, indexed by {poly, copy}
  pmem_sram u_ram_p0a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (ram_ce_q[0]),
    .we        (ram_we_q[0]),
    .addr      (ram_addr_q[0]),
    .wdata     (ram_wdata_q[0]),
    .rdata     (ram_rdata[0])
  );

  pmem_sram u_ram_p0b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (ram_ce_q[1]),
    .we        (ram_we_q[1]),
    .addr      (ram_addr_q[1]),
    .wdata     (ram_wdata_q[1]),
    .rdata     (ram_rdata[1])
  );

  pmem_sram u_ram_p1a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (ram_ce_q[2]),
    .we        (ram_we_q[2]),
    .addr      (ram_addr_q[2]),
    .wdata     (ram_wdata_q[2]),
    .rdata     (ram_rdata[2])
  );

  pmem_sram u_ram_p1b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (ram_ce_q[3]),
    .we        (ram_we_q[3]),
    .addr      (ram_addr_q[3]),
    .wdata     (ram_wdata_q[3]),
    .rdata     (ram_rdata[3])
  );

  // Read tracking through the macro cycle
  logic        read1_valid_q;
  logic        read1_auto_q;
  logic        read1_forward_q;
  logic [1:0]  read1_macro_q;
  logic        read2_valid_q;
  logic        read2_auto_q;
  logic        read2_forward_q;
  logic [1:0]  read2_macro_q;
  logic        drain1_valid_q;
  logic [1:0]  drain1_macro_q;
  logic        drain2_valid_q;
  logic [1:0]  drain2_macro_q;
  logic [63:0] forward1_q;
  logic [63:0] forward2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      drain1_valid_q <= 1'b0;
      drain2_valid_q <= 1'b0;
    end
    else begin
      read1_valid_q <= rd_valid_q;
      read2_valid_q <= read1_valid_q;
      drain1_valid_q <= drain_valid_q;
      drain2_valid_q <= drain1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read1_auto_q <= rd_kind_q == KIND_AUTO;
    read1_forward_q <= forward;
    read1_macro_q <= rd_macro_q;
    read2_auto_q <= read1_auto_q;
    read2_forward_q <= read1_forward_q;
    read2_macro_q <= read1_macro_q;
    drain1_macro_q <= drain_macro_q;
    drain2_macro_q <= drain1_macro_q;
    forward1_q <= forward_data;
    forward2_q <= forward1_q;
  end

  // Macro output select. A macro gives unknown data after a cycle without ce, so only the
  // macro that was read is let through.
  logic [63:0] read_word;
  logic [63:0] drain_word;

  always_comb begin
    read_word = (read2_valid_q && read2_forward_q) ? forward2_q : '0;
    drain_word = '0;
    for (int m = 0; m < 4; m++) begin
      if (read2_valid_q && !read2_forward_q && read2_macro_q == 2'(m)) begin
        read_word = read_word | ram_rdata[m];
      end
      if (drain2_valid_q && drain2_macro_q == 2'(m)) begin
        drain_word = drain_word | ram_rdata[m];
      end
    end
  end

  // Automorphism negation, one cycle after the macro
  logic        auto_valid_q;
  logic [63:0] auto_word_q;
  logic [31:0] auto_lo;
  logic [31:0] auto_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_valid_q <= 1'b0;
    end
    else begin
      auto_valid_q <= read2_valid_q && read2_auto_q;
    end
  end

  always_ff @(posedge clk) begin
    auto_word_q <= read_word;
  end

  pmem_bank_negate u_negate_lo (
    .value   (auto_word_q[31:0]),
    .modulus (modulus_q),
    .negate  (lo_negate),
    .result  (auto_lo)
  );

  pmem_bank_negate u_negate_hi (
    .value   (auto_word_q[63:32]),
    .modulus (modulus_q),
    .negate  (hi_negate),
    .result  (auto_hi)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
      rd_data_auto <= 1'b0;
      drain_data_valid <= 1'b0;
      pair_busy <= 1'b0;
    end
    else begin
      rd_data_valid <= read2_valid_q && !read2_auto_q;
      rd_data_auto <= auto_valid_q;
      drain_data_valid <= drain2_valid_q;
      pair_busy <= pair_occupied || wr_lo_valid_q || wr_hi_valid_q;
    end
  end

  // NTT and automorphism beats never follow each other directly, because every boundary
  // with an automorphism pass waits for the earlier pass's writes.
  always_ff @(posedge clk) begin
    rd_data <= auto_valid_q ? {auto_hi, auto_lo} : read_word;
    rd_lo_dest <= lo_dest;
    rd_hi_dest <= hi_dest;
    drain_data <= drain_word;
  end

endmodule
