// PMEM top level: eight bank partitions around the read and write crossbars, the command
// and pass sequencer, the fill and drain engines and the APB registers. South and north port
// registers sit next to their pins, and every output that starts a transfer is masked by the
// output of its domain's reset synchronizer, a register of that clock, from the cycle in which
// the synchronized reset falls, one edge before the registers behind the port take it.
module pmem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [63:0]  seq_cmd,
  input  logic         seq_valid,
  output logic         seq_ready,
  output logic [511:0] bf_rd_data,
  output logic         bf_rd_valid,
  input  logic [511:0] bf_wb_data,
  input  logic         bf_wb_valid,
  input  logic [255:0] fd_fill_data,
  input  logic         fd_fill_valid,
  output logic         fd_fill_ready,
  output logic [255:0] fd_drain_data,
  output logic         fd_drain_valid,
  input  logic         fd_drain_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_apb_n;

  pmem_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  pmem_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (apb_rst_n)
  );

  // Core reset of each column's banks
  // One register per column, placed in the band next to the column, so that the reset reaches
  // the banks' pins from nearby and not through the tree that resets every top register. The
  // banks leave reset one cycle after the top, before any transfer from the top can reach them.
  logic [3:0] column_rst_n;

  always_ff @(posedge clk) begin
    column_rst_n <= {4{core_rst_n}};
  end

  // Core reset as seen from pclk, so that APB accesses fail while the core is held
  pmem_reset_sync u_core_reset_apb (
    .clk        (pclk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_apb_n)
  );

  // Top chains are stitched after synthesis
  assign scan_out[1:0] = 2'b00;

  // APB bridge and register file
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic [31:0] modulus0;
  logic [31:0] modulus1;
  logic        layout_write;
  logic [1:0]  layout_data;
  logic [1:0]  layout;
  logic [3:0]  status;
  logic        bad_command;
  logic [31:0] peek_word;
  logic        stray_writeback;
  logic        layout_refused;
  logic [7:0]  bank_pair_overflow;

  pmem_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .core_rst_n      (core_rst_apb_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  pmem_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .presetn         (presetn),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .modulus0        (modulus0),
    .modulus1        (modulus1),
    .layout_write    (layout_write),
    .layout_data     (layout_data),
    .layout          (layout),
    .status          (status),
    .bad_command     (bad_command),
    .peek_word       (peek_word),
    .stray_writeback (stray_writeback),
    .layout_refused  (layout_refused),
    .pair_overflow   (bank_pair_overflow)
  );

  // Command unit
  logic        pass_start;
  logic [1:0]  pass_kind;
  logic        pass_poly;
  logic [12:0] pass_galois;
  logic [31:0] pass_modulus;
  logic        flip;
  logic        flip_poly;
  logic        slot_free;
  logic [9:0]  writeback_late;
  logic        writeback_taken;
  logic        compute_busy;
  logic        fill_start;
  logic        fill_start_poly;
  logic        fill_start_copy;
  logic        fill_active;
  logic        fill_active_poly;
  logic        fill_done;
  logic        fill_done_copy;
  logic        drain_start;
  logic        drain_start_poly;
  logic        drain_start_copy;
  logic        drain_active;
  logic        drain_active_poly;
  logic        drain_active_copy;
  logic        drain_busy;

  pmem_cmd u_cmd (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .seq_cmd           (seq_cmd),
    .seq_valid         (seq_valid),
    .seq_ready         (seq_ready),
    .modulus0          (modulus0),
    .modulus1          (modulus1),
    .layout_write      (layout_write),
    .layout_data       (layout_data),
    .layout            (layout),
    .bad_command       (bad_command),
    .peek_word         (peek_word),
    .layout_refused    (layout_refused),
    .status            (status),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_poly         (pass_poly),
    .pass_galois       (pass_galois),
    .pass_modulus      (pass_modulus),
    .flip              (flip),
    .flip_poly         (flip_poly),
    .slot_free         (slot_free),
    .writeback_late    (writeback_late),
    .writeback_taken   (writeback_taken),
    .compute_busy      (compute_busy),
    .fill_start        (fill_start),
    .fill_poly         (fill_start_poly),
    .fill_copy         (fill_start_copy),
    .fill_active       (fill_active),
    .fill_active_poly  (fill_active_poly),
    .fill_done         (fill_done),
    .fill_done_copy    (fill_done_copy),
    .drain_start       (drain_start),
    .drain_poly        (drain_start_poly),
    .drain_copy        (drain_start_copy),
    .drain_active      (drain_active),
    .drain_active_poly (drain_active_poly),
    .drain_active_copy (drain_active_copy),
    .drain_busy        (drain_busy)
  );

  // Sequencer and automorphism schedule
  logic         auto_start;
  logic         auto_ready;
  logic         auto_advance;
  logic [39:0]  auto_pair;
  logic         rd_valid;
  logic [1:0]   rd_kind;
  logic [1:0]   rd_macro;
  logic [7:0]   rd_beat;
  logic [39:0]  rd_pair;
  logic [12:0]  rd_galois;
  logic [3:0][31:0] rd_modulus;
  logic         read_select_valid;
  logic         read_select_inverse;
  logic         read_select_odd;
  logic         read_select_upper;
  logic         writeback_valid;
  logic [511:0] writeback_data;
  logic         write_valid;
  logic         write_inverse;
  logic         write_odd;
  logic         write_upper;
  logic [1:0]   write_macro;
  logic [63:0]  write_row;
  logic [1:0]   auto_macro;
  logic [7:0]   bank_rd_data_valid;
  logic [7:0]   bank_rd_data_auto;
  logic [511:0] bank_rd_data;
  logic [87:0]  bank_lo_dest;
  logic [87:0]  bank_hi_dest;
  logic [7:0]   bank_pair_busy;

  pmem_auto_sched u_auto_sched (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .start   (auto_start),
    .galois  (pass_galois),
    .ready   (auto_ready),
    .advance (auto_advance),
    .pair    (auto_pair)
  );

  pmem_seq u_seq (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pass_start          (pass_start),
    .pass_kind           (pass_kind),
    .pass_poly           (pass_poly),
    .pass_galois         (pass_galois),
    .pass_modulus        (pass_modulus),
    .layout              (layout),
    .flip                (flip),
    .flip_poly           (flip_poly),
    .auto_start          (auto_start),
    .auto_ready          (auto_ready),
    .auto_advance        (auto_advance),
    .auto_pair           (auto_pair),
    .rd_valid            (rd_valid),
    .rd_kind             (rd_kind),
    .rd_macro            (rd_macro),
    .rd_beat             (rd_beat),
    .rd_pair             (rd_pair),
    .rd_galois           (rd_galois),
    .rd_modulus          (rd_modulus),
    .read_select_valid   (read_select_valid),
    .read_select_inverse (read_select_inverse),
    .read_select_odd     (read_select_odd),
    .read_select_upper   (read_select_upper),
    .writeback_valid     (writeback_valid),
    .write_valid         (write_valid),
    .write_inverse       (write_inverse),
    .write_odd           (write_odd),
    .write_upper         (write_upper),
    .write_macro         (write_macro),
    .write_row           (write_row),
    .stray_writeback     (stray_writeback),
    .auto_return         (|bank_rd_data_auto),
    .auto_macro          (auto_macro),
    .pair_busy           (bank_pair_busy),
    .slot_free           (slot_free),
    .writeback_late      (writeback_late),
    .writeback_taken     (writeback_taken),
    .compute_busy        (compute_busy)
  );

  // Read crossbar and south output register
  logic         lane_valid;
  logic [511:0] lane_data;
  logic         south_valid;
  logic         south_clk;

  pmem_rd_xbar u_rd_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .select_valid   (read_select_valid),
    .select_inverse (read_select_inverse),
    .select_odd     (read_select_odd),
    .select_upper   (read_select_upper),
    .bank_data      (bank_rd_data),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data)
  );

  pmem_clock_gate u_south_gate (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (lane_valid),
    .test_mode (test_mode),
    .gclk      (south_clk)
  );

  always_ff @(posedge south_clk) begin
    if (!core_rst_n) begin
      bf_rd_data <= '0;
    end
    else begin
      bf_rd_data <= lane_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      south_valid <= 1'b0;
    end
    else begin
      south_valid <= lane_valid;
    end
  end

  assign bf_rd_valid = south_valid & core_rst_n;

  // South input register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      writeback_valid <= 1'b0;
      writeback_data <= '0;
    end
    else begin
      writeback_valid <= bf_wb_valid;
      writeback_data <= bf_wb_data;
    end
  end

  // Write crossbar
  logic [1:0]   wr_macro;
  logic [7:0]   wr_lo_valid;
  logic [7:0]   wr_hi_valid;
  logic [63:0]  wr_lo_row;
  logic [63:0]  wr_hi_row;
  logic [255:0] wr_lo_data;
  logic [255:0] wr_hi_data;

  pmem_wr_xbar u_wr_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .writeback_data (writeback_data),
    .write_valid    (write_valid),
    .write_inverse  (write_inverse),
    .write_odd      (write_odd),
    .write_upper    (write_upper),
    .write_macro    (write_macro),
    .write_row      (write_row),
    .auto_valid     (bank_rd_data_auto),
    .auto_data      (bank_rd_data),
    .auto_lo_dest   (bank_lo_dest),
    .auto_hi_dest   (bank_hi_dest),
    .auto_macro     (auto_macro),
    .wr_macro       (wr_macro),
    .wr_lo_valid    (wr_lo_valid),
    .wr_hi_valid    (wr_hi_valid),
    .wr_lo_row      (wr_lo_row),
    .wr_hi_row      (wr_hi_row),
    .wr_lo_data     (wr_lo_data),
    .wr_hi_data     (wr_hi_data)
  );

  // North input register
  logic         fill_beat_valid;
  logic [255:0] fill_beat_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_beat_valid <= 1'b0;
      fill_beat_data <= '0;
    end
    else begin
      fill_beat_valid <= fd_fill_valid;
      fill_beat_data <= fd_fill_data;
    end
  end

  // Fill and drain engines
  logic [7:0]   fill_valid;
  logic [1:0]   fill_macro;
  logic [7:0]   fill_row;
  logic [7:0]   drain_valid;
  logic [1:0]   drain_macro;
  logic [7:0]   drain_row;
  logic [7:0]   bank_drain_valid;
  logic [511:0] bank_drain_data;

  pmem_fill u_fill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (fill_start),
    .start_poly    (fill_start_poly),
    .start_copy    (fill_start_copy),
    .beat_valid    (fill_beat_valid),
    .fd_fill_valid (fd_fill_valid),
    .fd_fill_ready (fd_fill_ready),
    .bank_valid    (fill_valid),
    .bank_macro    (fill_macro),
    .bank_row      (fill_row),
    .active        (fill_active),
    .active_poly   (fill_active_poly),
    .done          (fill_done),
    .done_copy     (fill_done_copy)
  );

  pmem_drain u_drain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .start           (drain_start),
    .start_poly      (drain_start_poly),
    .start_copy      (drain_start_copy),
    .bank_valid      (drain_valid),
    .bank_macro      (drain_macro),
    .bank_row        (drain_row),
    .bank_data_valid (bank_drain_valid),
    .bank_data       (bank_drain_data),
    .fd_drain_data   (fd_drain_data),
    .fd_drain_valid  (fd_drain_valid),
    .fd_drain_ready  (fd_drain_ready),
    .active          (drain_active),
    .active_poly     (drain_active_poly),
    .active_copy     (drain_active_copy),
    .busy            (drain_busy)
  );

  // Banks 0 to 3 form the north row and 4 to 7 the south row. Bank b takes the pair index of
  // its column b % 4 and fill lane b % 4.

  pmem_bank u_bank0 (
    .clk              (clk),
    .rst_n            (column_rst_n[0]),
    .scan_in          (scan_in[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[2]),
    .bank_id          (3'd0),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[9:0]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[0]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[0]),
    .wr_hi_valid      (wr_hi_valid[0]),
    .wr_lo_row        (wr_lo_row[7:0]),
    .wr_hi_row        (wr_hi_row[7:0]),
    .wr_lo_data       (wr_lo_data[31:0]),
    .wr_hi_data       (wr_hi_data[31:0]),
    .fill_valid       (fill_valid[0]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[63:0]),
    .drain_valid      (drain_valid[0]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[0]),
    .rd_data_auto     (bank_rd_data_auto[0]),
    .rd_data          (bank_rd_data[63:0]),
    .rd_lo_dest       (bank_lo_dest[10:0]),
    .rd_hi_dest       (bank_hi_dest[10:0]),
    .drain_data_valid (bank_drain_valid[0]),
    .drain_data       (bank_drain_data[63:0]),
    .pair_busy        (bank_pair_busy[0]),
    .pair_overflow    (bank_pair_overflow[0])
  );

  pmem_bank u_bank1 (
    .clk              (clk),
    .rst_n            (column_rst_n[1]),
    .scan_in          (scan_in[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[3]),
    .bank_id          (3'd1),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[19:10]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[1]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[1]),
    .wr_hi_valid      (wr_hi_valid[1]),
    .wr_lo_row        (wr_lo_row[15:8]),
    .wr_hi_row        (wr_hi_row[15:8]),
    .wr_lo_data       (wr_lo_data[63:32]),
    .wr_hi_data       (wr_hi_data[63:32]),
    .fill_valid       (fill_valid[1]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[127:64]),
    .drain_valid      (drain_valid[1]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[1]),
    .rd_data_auto     (bank_rd_data_auto[1]),
    .rd_data          (bank_rd_data[127:64]),
    .rd_lo_dest       (bank_lo_dest[21:11]),
    .rd_hi_dest       (bank_hi_dest[21:11]),
    .drain_data_valid (bank_drain_valid[1]),
    .drain_data       (bank_drain_data[127:64]),
    .pair_busy        (bank_pair_busy[1]),
    .pair_overflow    (bank_pair_overflow[1])
  );

  pmem_bank u_bank2 (
    .clk              (clk),
    .rst_n            (column_rst_n[2]),
    .scan_in          (scan_in[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[4]),
    .bank_id          (3'd2),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[29:20]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[2]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[2]),
    .wr_hi_valid      (wr_hi_valid[2]),
    .wr_lo_row        (wr_lo_row[23:16]),
    .wr_hi_row        (wr_hi_row[23:16]),
    .wr_lo_data       (wr_lo_data[95:64]),
    .wr_hi_data       (wr_hi_data[95:64]),
    .fill_valid       (fill_valid[2]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[191:128]),
    .drain_valid      (drain_valid[2]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[2]),
    .rd_data_auto     (bank_rd_data_auto[2]),
    .rd_data          (bank_rd_data[191:128]),
    .rd_lo_dest       (bank_lo_dest[32:22]),
    .rd_hi_dest       (bank_hi_dest[32:22]),
    .drain_data_valid (bank_drain_valid[2]),
    .drain_data       (bank_drain_data[191:128]),
    .pair_busy        (bank_pair_busy[2]),
    .pair_overflow    (bank_pair_overflow[2])
  );

  pmem_bank u_bank3 (
    .clk              (clk),
    .rst_n            (column_rst_n[3]),
    .scan_in          (scan_in[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[5]),
    .bank_id          (3'd3),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[39:30]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[3]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[3]),
    .wr_hi_valid      (wr_hi_valid[3]),
    .wr_lo_row        (wr_lo_row[31:24]),
    .wr_hi_row        (wr_hi_row[31:24]),
    .wr_lo_data       (wr_lo_data[127:96]),
    .wr_hi_data       (wr_hi_data[127:96]),
    .fill_valid       (fill_valid[3]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[255:192]),
    .drain_valid      (drain_valid[3]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[3]),
    .rd_data_auto     (bank_rd_data_auto[3]),
    .rd_data          (bank_rd_data[255:192]),
    .rd_lo_dest       (bank_lo_dest[43:33]),
    .rd_hi_dest       (bank_hi_dest[43:33]),
    .drain_data_valid (bank_drain_valid[3]),
    .drain_data       (bank_drain_data[255:192]),
    .pair_busy        (bank_pair_busy[3]),
    .pair_overflow    (bank_pair_overflow[3])
  );

  pmem_bank u_bank4 (
    .clk              (clk),
    .rst_n            (column_rst_n[0]),
    .scan_in          (scan_in[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[6]),
    .bank_id          (3'd4),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[9:0]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[0]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[4]),
    .wr_hi_valid      (wr_hi_valid[4]),
    .wr_lo_row        (wr_lo_row[39:32]),
    .wr_hi_row        (wr_hi_row[39:32]),
    .wr_lo_data       (wr_lo_data[159:128]),
    .wr_hi_data       (wr_hi_data[159:128]),
    .fill_valid       (fill_valid[4]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[63:0]),
    .drain_valid      (drain_valid[4]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[4]),
    .rd_data_auto     (bank_rd_data_auto[4]),
    .rd_data          (bank_rd_data[319:256]),
    .rd_lo_dest       (bank_lo_dest[54:44]),
    .rd_hi_dest       (bank_hi_dest[54:44]),
    .drain_data_valid (bank_drain_valid[4]),
    .drain_data       (bank_drain_data[319:256]),
    .pair_busy        (bank_pair_busy[4]),
    .pair_overflow    (bank_pair_overflow[4])
  );

  pmem_bank u_bank5 (
    .clk              (clk),
    .rst_n            (column_rst_n[1]),
    .scan_in          (scan_in[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[7]),
    .bank_id          (3'd5),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[19:10]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[1]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[5]),
    .wr_hi_valid      (wr_hi_valid[5]),
    .wr_lo_row        (wr_lo_row[47:40]),
    .wr_hi_row        (wr_hi_row[47:40]),
    .wr_lo_data       (wr_lo_data[191:160]),
    .wr_hi_data       (wr_hi_data[191:160]),
    .fill_valid       (fill_valid[5]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[127:64]),
    .drain_valid      (drain_valid[5]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[5]),
    .rd_data_auto     (bank_rd_data_auto[5]),
    .rd_data          (bank_rd_data[383:320]),
    .rd_lo_dest       (bank_lo_dest[65:55]),
    .rd_hi_dest       (bank_hi_dest[65:55]),
    .drain_data_valid (bank_drain_valid[5]),
    .drain_data       (bank_drain_data[383:320]),
    .pair_busy        (bank_pair_busy[5]),
    .pair_overflow    (bank_pair_overflow[5])
  );

  pmem_bank u_bank6 (
    .clk              (clk),
    .rst_n            (column_rst_n[2]),
    .scan_in          (scan_in[8]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[8]),
    .bank_id          (3'd6),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[29:20]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[2]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[6]),
    .wr_hi_valid      (wr_hi_valid[6]),
    .wr_lo_row        (wr_lo_row[55:48]),
    .wr_hi_row        (wr_hi_row[55:48]),
    .wr_lo_data       (wr_lo_data[223:192]),
    .wr_hi_data       (wr_hi_data[223:192]),
    .fill_valid       (fill_valid[6]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[191:128]),
    .drain_valid      (drain_valid[6]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[6]),
    .rd_data_auto     (bank_rd_data_auto[6]),
    .rd_data          (bank_rd_data[447:384]),
    .rd_lo_dest       (bank_lo_dest[76:66]),
    .rd_hi_dest       (bank_hi_dest[76:66]),
    .drain_data_valid (bank_drain_valid[6]),
    .drain_data       (bank_drain_data[447:384]),
    .pair_busy        (bank_pair_busy[6]),
    .pair_overflow    (bank_pair_overflow[6])
  );

  pmem_bank u_bank7 (
    .clk              (clk),
    .rst_n            (column_rst_n[3]),
    .scan_in          (scan_in[9]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (scan_out[9]),
    .bank_id          (3'd7),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_macro         (rd_macro),
    .rd_beat          (rd_beat),
    .rd_pair          (rd_pair[39:30]),
    .pass_galois      (rd_galois),
    .pass_modulus     (rd_modulus[3]),
    .wr_macro         (wr_macro),
    .wr_lo_valid      (wr_lo_valid[7]),
    .wr_hi_valid      (wr_hi_valid[7]),
    .wr_lo_row        (wr_lo_row[63:56]),
    .wr_hi_row        (wr_hi_row[63:56]),
    .wr_lo_data       (wr_lo_data[255:224]),
    .wr_hi_data       (wr_hi_data[255:224]),
    .fill_valid       (fill_valid[7]),
    .fill_macro       (fill_macro),
    .fill_row         (fill_row),
    .fill_data        (fill_beat_data[255:192]),
    .drain_valid      (drain_valid[7]),
    .drain_macro      (drain_macro),
    .drain_row        (drain_row),
    .rd_data_valid    (bank_rd_data_valid[7]),
    .rd_data_auto     (bank_rd_data_auto[7]),
    .rd_data          (bank_rd_data[511:448]),
    .rd_lo_dest       (bank_lo_dest[87:77]),
    .rd_hi_dest       (bank_hi_dest[87:77]),
    .drain_data_valid (bank_drain_valid[7]),
    .drain_data       (bank_drain_data[511:448]),
    .pair_busy        (bank_pair_busy[7]),
    .pair_overflow    (bank_pair_overflow[7])
  );

endmodule
