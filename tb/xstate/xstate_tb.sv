// Four-state run of PMEM from an unknown start, with no control output unknown after reset

`timescale 1ns/1ps

module xstate_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int BUTTERFLY_LATENCY = 6;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [31:0] MODULUS = 32'd4294828033;

  // Clocks
  // pclk starts 3.3 ns in, so that no edge of one clock meets an edge of the other.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // Design ports
  // The resets are unknown until the first assertion, like every register inside.
  logic         rst_n = 1'bx;
  logic         presetn = 1'bx;
  logic [63:0]  seq_cmd = '0;
  logic         seq_valid = 1'b0;
  wire          seq_ready;
  wire  [511:0] bf_rd_data;
  wire          bf_rd_valid;
  logic [511:0] bf_wb_data = '0;
  logic         bf_wb_valid = 1'b0;
  logic [255:0] fd_fill_data = '0;
  logic         fd_fill_valid = 1'b0;
  wire          fd_fill_ready;
  wire  [255:0] fd_drain_data;
  wire          fd_drain_valid;
  logic         fd_drain_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [9:0]   scan_out;

  pmem dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .seq_cmd        (seq_cmd),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .bf_rd_data     (bf_rd_data),
    .bf_rd_valid    (bf_rd_valid),
    .bf_wb_data     (bf_wb_data),
    .bf_wb_valid    (bf_wb_valid),
    .fd_fill_data   (fd_fill_data),
    .fd_fill_valid  (fd_fill_valid),
    .fd_fill_ready  (fd_fill_ready),
    .fd_drain_data  (fd_drain_data),
    .fd_drain_valid (fd_drain_valid),
    .fd_drain_ready (fd_drain_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // Findings
  int faults = 0;
  int clk_checked = 0;
  int pclk_checked = 0;
  int scan_unknown = 0;
  int read_beats = 0;
  int fill_beats = 0;
  int drain_beats = 0;
  int apb_accesses = 0;
  bit in_core_reset = 1'b0;
  bit in_apb_reset = 1'b0;
  bit watching = 1'b0;

  // Each reset holds its ports from the second rising edge of its clock after it falls
  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge clk)
    core_reset_edges = in_core_reset ? core_reset_edges + 1 : 0;

  always @(posedge pclk)
    apb_reset_edges = in_apb_reset ? apb_reset_edges + 1 : 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20) begin
      $display("FAULT at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Core outputs, sampled at each falling edge of clk
  // bf_rd_data is undefined while bf_rd_valid is low, and scan_out carries
  // chain data only in shift mode. Every other output has a defined value
  // in every cycle once reset has ended.
  always @(negedge clk) begin
    if (in_core_reset && core_reset_edges >= 2) begin
      if (seq_ready !== 1'b0 || bf_rd_valid !== 1'b0 || fd_fill_ready !== 1'b0 || fd_drain_valid !== 1'b0) begin
        fault($sformatf("handshake output not low in core reset: seq_ready %b bf_rd_valid %b fd_fill_ready %b fd_drain_valid %b",
                        seq_ready, bf_rd_valid, fd_fill_ready, fd_drain_valid));
      end
    end
    if (watching) begin
      clk_checked++;
      if ($isunknown(seq_ready)) fault($sformatf("seq_ready is %b", seq_ready));
      if ($isunknown(bf_rd_valid)) fault($sformatf("bf_rd_valid is %b", bf_rd_valid));
      if ($isunknown(fd_fill_ready)) fault($sformatf("fd_fill_ready is %b", fd_fill_ready));
      if ($isunknown(fd_drain_valid)) fault($sformatf("fd_drain_valid is %b", fd_drain_valid));
      if ($isunknown(fd_drain_data)) fault("fd_drain_data has unknown bits");
      if (bf_rd_valid === 1'b1 && $isunknown(bf_rd_data)) fault("bf_rd_data has unknown bits in a read beat");
      if ($isunknown(scan_out)) scan_unknown++;
      if (bf_rd_valid === 1'b1) read_beats++;
    end
  end

  // APB outputs, sampled at each falling edge of pclk
  always @(negedge pclk) begin
    if (in_apb_reset && apb_reset_edges >= 2 && apb_pready !== 1'b0) begin
      fault($sformatf("apb_pready is %b in APB reset", apb_pready));
    end
    if (watching) begin
      pclk_checked++;
      if ($isunknown(apb_pready)) fault($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fault($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(apb_prdata)) fault("apb_prdata has unknown bits");
    end
  end

  // Butterfly array
  // Returns every read beat unchanged a fixed number of cycles later.
  logic [BUTTERFLY_LATENCY-1:0] returning_valid = '0;
  logic [511:0]                 returning_data [BUTTERFLY_LATENCY] = '{default: '0};

  always @(negedge clk) begin
    bf_wb_valid <= returning_valid[BUTTERFLY_LATENCY-1];
    bf_wb_data <= returning_data[BUTTERFLY_LATENCY-1];
    for (int stage = BUTTERFLY_LATENCY - 1; stage > 0; stage--) begin
      returning_valid[stage] <= returning_valid[stage-1];
      returning_data[stage] <= returning_data[stage-1];
    end
    returning_valid[0] <= bf_rd_valid === 1'b1;
    returning_data[0] <= bf_rd_valid === 1'b1 ? bf_rd_data : '0;
  end

  // Command port
  // An input set at a falling edge is taken by the next rising edge when
  // the ready seen at that falling edge is high.
  task automatic command(logic [63:0] value);
    @(negedge clk);
    seq_cmd = value;
    seq_valid = 1'b1;
    while (seq_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    seq_valid = 1'b0;
  endtask

  // APB master
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1) @(negedge pclk);
    apb_accesses++;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Fill of 512 beats at full rate
  task automatic fill();
    int beat;
    bit ready_seen;
    beat = 0;
    fd_fill_valid = 1'b1;
    fd_fill_data = {8{32'(beat)}};
    ready_seen = fd_fill_ready === 1'b1;
    while (beat < 512) begin
      @(negedge clk);
      if (ready_seen) begin
        beat++;
        fill_beats++;
        fd_fill_data = {8{32'(beat)}};
      end
      ready_seen = fd_fill_ready === 1'b1;
    end
    fd_fill_valid = 1'b0;
  endtask

  // Drain of 512 beats with ready held high
  task automatic drain();
    int beat;
    beat = 0;
    fd_drain_ready = 1'b1;
    while (beat < 512) begin
      @(negedge clk);
      if (fd_drain_valid === 1'b1) begin
        beat++;
        drain_beats++;
      end
    end
    @(negedge clk);
    fd_drain_ready = 1'b0;
  endtask

  // Resets at the specification's minimum lengths, the core reset once the bridge has taken its own
  // The core's request synchronizer has no reset, so it shows an unknown request until the bridge
  // is reset. An unknown gate enable at the core reset's first edge would clock every gated
  // register into its reset and hide a gate that stays shut during reset.
  initial begin
    #0.25;
    presetn = 1'b0;
    in_apb_reset = 1'b1;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #0.25;
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.25;
        rst_n = 1'b1;
        in_core_reset = 1'b0;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
        in_apb_reset = 1'b0;
      end
    join
    watching = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // Registers, a fill, one forward stage and a drain
    for (int offset = 0; offset <= 'h14; offset += 4) begin
      apb_access(1'b0, 12'(offset), '0);
    end
    apb_access(1'b1, 12'h000, MODULUS);
    apb_access(1'b0, 12'h000, '0);
    command(64'h4);
    fill();
    command(64'h101);
    command(64'h5);
    drain();
    apb_access(1'b0, 12'h00C, '0);
    apb_access(1'b0, 12'h010, '0);
    repeat (200) @(negedge clk);

    $display("traffic: %0d APB accesses, %0d fill beats, %0d read beats, %0d drain beats",
             apb_accesses, fill_beats, read_beats, drain_beats);
    if (read_beats != 256) begin
      fault($sformatf("%0d read beats where the stage has 256", read_beats));
    end
    if (faults == 0) begin
      $display("FOUR-STATE PASS: %0d clk and %0d pclk cycles after reset with no unknown control output",
               clk_checked, pclk_checked);
    end
    else begin
      $display("FOUR-STATE FAIL: %0d faults in %0d clk and %0d pclk cycles after reset", faults, clk_checked, pclk_checked);
      $error("unknown outputs after reset");
    end
    $display("scan_out unknown in %0d of %0d clk cycles (functional mode, not checked)", scan_unknown, clk_checked);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FOUR-STATE FAIL: still running after %0d clk cycles, %0d faults", WATCHDOG_CYCLES, faults);
    $error("watchdog");
    $finish;
  end

endmodule
