// Scan shift through the chains of a routed netlist

`timescale 1ns/1ps

// Shifts a random stream into every chain and finds, for each chain, the
// delay and polarity at which the stream comes out again
module scan_shifter #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int cycles = 4096;
  int overlap = 512;
  int failures = 0;
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Drive and sample
  // Each bit is driven at a falling edge and scan_out is sampled a quarter
  // period later, so a chain of n flops shows in sample k the bit driven
  // for sample k - n, and a plain wire shows it at once.
  initial begin
    void'($value$plusargs("shift_cycles=%d", cycles));
    scan_in = '0;
    @(negedge clk);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom_range(1));
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      find_length(chain);
    end
    $display("SCAN %s after %0d shift cycles", failures == 0 ? "PASS" : "FAIL", cycles);
    if (failures != 0) begin
      $error("%0d chains do not shift", failures);
    end
    $finish;
  end

  // Delay and polarity of one chain
  // The first delay at which every later sample equals the sent bit,
  // inverted or not, is the chain length. At least `overlap` samples must
  // agree, so a random match is out of reach.
  task automatic find_length(int chain);
    int unknown;
    for (int delay = 0; delay + overlap <= cycles; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match;
        match = 1'b1;
        for (int k = delay; k < cycles; k++) begin
          if (seen[chain][k] !== (sent[chain][k - delay] ^ inverted[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          $display("SCAN chain %0d length %0d inverted %0d", chain, delay, inverted);
          return;
        end
      end
    end

    unknown = 0;
    for (int k = cycles - overlap; k < cycles; k++) begin
      if ($isunknown(seen[chain][k])) begin
        unknown++;
      end
    end
    $display("SCAN chain %0d broken: no delay up to %0d cycles fits, %0d of the last %0d samples unknown",
             chain, cycles - overlap, unknown, overlap);
    failures++;
  endtask

endmodule

// Partition alone
module scan_bank_tb;

  logic clk = 1'b0;
  logic scan_in;
  wire  scan_out;

  always #5 clk = ~clk;

  scan_shifter #(.CHAINS(1)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: rst_n held high, every clock gate open
  pmem_bank dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_in          (scan_in),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_out         (scan_out),
    .bank_id          (3'd0),
    .rd_valid         (1'b0),
    .rd_kind          (2'd0),
    .rd_macro         (2'd0),
    .rd_beat          (8'd0),
    .rd_pair          (10'd0),
    .pass_galois      (13'd0),
    .pass_modulus     (32'd0),
    .wr_macro         (2'd0),
    .wr_lo_valid      (1'b0),
    .wr_hi_valid      (1'b0),
    .wr_lo_row        (8'd0),
    .wr_hi_row        (8'd0),
    .wr_lo_data       (32'd0),
    .wr_hi_data       (32'd0),
    .fill_valid       (1'b0),
    .fill_macro       (2'd0),
    .fill_row         (8'd0),
    .fill_data        (64'd0),
    .drain_valid      (1'b0),
    .drain_macro      (2'd0),
    .drain_row        (8'd0),
    .rd_data_valid    (),
    .rd_data_auto     (),
    .rd_data          (),
    .rd_lo_dest       (),
    .rd_hi_dest       (),
    .drain_data_valid (),
    .drain_data       (),
    .pair_busy        (),
    .pair_overflow    ()
  );

endmodule

// Top level with the partition netlists in place of its eight banks
module scan_top_tb;

  logic       clk = 1'b0;
  logic [9:0] scan_in;
  wire  [9:0] scan_out;

  // Both clocks shift at 100 MHz. They may run in phase, because no chain
  // crosses between them.
  always #5 clk = ~clk;

  scan_shifter #(.CHAINS(10)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: both resets held high, every clock gate open
  pmem dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (clk),
    .presetn        (1'b1),
    .seq_cmd        (64'd0),
    .seq_valid      (1'b0),
    .seq_ready      (),
    .bf_rd_data     (),
    .bf_rd_valid    (),
    .bf_wb_data     (512'd0),
    .bf_wb_valid    (1'b0),
    .fd_fill_data   (256'd0),
    .fd_fill_valid  (1'b0),
    .fd_fill_ready  (),
    .fd_drain_data  (),
    .fd_drain_valid (),
    .fd_drain_ready (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

endmodule
