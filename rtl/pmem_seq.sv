// Pass sequencer. It loads one beat per cycle into the broadcast register that feeds every
// bank (the modulus has one copy per column), follows each NTT read beat to the south port, and keeps a tag of every beat offered
// there until its write-back returns, which gives the write-back its rows and destination
// copy. It also counts the write-backs still due (the gate count) and everything a pass still
// has in flight towards the macros, together with the banks' pair_busy.
module pmem_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic        pass_poly,
  input  logic [12:0] pass_galois,
  input  logic [31:0] pass_modulus,
  input  logic [1:0]  layout,
  output logic        flip,
  output logic        flip_poly,
  output logic        auto_start,
  input  logic        auto_ready,
  output logic        auto_advance,
  input  logic [39:0] auto_pair,
  output logic        rd_valid,
  output logic [1:0]  rd_kind,
  output logic [1:0]  rd_macro,
  output logic [7:0]  rd_beat,
  output logic [39:0] rd_pair,
  output logic [12:0] rd_galois,
  output logic [3:0][31:0] rd_modulus,
  output logic        read_select_valid,
  output logic        read_select_inverse,
  output logic        read_select_odd,
  output logic        read_select_upper,
  input  logic        writeback_valid,
  output logic        write_valid,
  output logic        write_inverse,
  output logic        write_odd,
  output logic        write_upper,
  output logic [1:0]  write_macro,
  output logic [63:0] write_row,
  output logic        stray_writeback,
  input  logic        auto_return,
  output logic [1:0]  auto_macro,
  input  logic [7:0]  pair_busy,
  output logic        slot_free,
  output logic [9:0]  writeback_late,
  output logic        writeback_taken,
  output logic        compute_busy
);

  import pmem_pkg::*;

  localparam int TAG_DEPTH = 32;
  localparam int TAG_WIDTH = 11;
  localparam int ROUTE_STAGES = 6;
  localparam int SELECT_STAGE = 4;
  localparam int WRITE_HOLD = 6;

  // Beat loading
  logic       auto_wait;
  logic       running_poly;
  logic [1:0] running_target;
  logic       load_ntt;
  logic       load_auto;
  logic       load_first;
  logic       load_next;
  logic       first_poly;
  logic       valid_next;
  logic [7:0] beat_next;

  assign load_ntt = pass_start && pass_kind != KIND_AUTO;
  assign load_auto = auto_wait && auto_ready;
  assign load_first = load_ntt || load_auto;
  assign load_next = rd_valid && rd_beat != 8'd255;
  assign first_poly = load_ntt ? pass_poly : running_poly;
  assign valid_next = load_first || load_next;
  assign beat_next = load_first ? 8'd0 : rd_beat + 8'd1;
  assign auto_start = pass_start && pass_kind == KIND_AUTO;
  assign auto_advance = load_auto || (load_next && rd_kind == KIND_AUTO);

  // The copy pointer flips as the last beat is loaded, so a pass started back to back
  // latches the new current copy one cycle later.
  assign flip = rd_valid && rd_beat == 8'd254;
  assign flip_poly = running_poly;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_wait <= 1'b0;
      running_poly <= 1'b0;
      running_target <= '0;
      rd_valid <= 1'b0;
      rd_kind <= KIND_FORWARD;
      rd_macro <= '0;
      rd_beat <= '0;
      rd_pair <= '0;
      rd_galois <= '0;
      rd_modulus <= '0;
      slot_free <= 1'b1;
    end
    else begin
      rd_valid <= valid_next;
      if (valid_next) begin
        rd_beat <= beat_next;
      end
      slot_free <= !valid_next || beat_next >= 8'd253;
      if (pass_start) begin
        running_poly <= pass_poly;
        rd_galois <= pass_galois;
        rd_modulus <= {4{pass_modulus}};
      end
      if (auto_start) begin
        auto_wait <= 1'b1;
      end
      if (load_auto) begin
        auto_wait <= 1'b0;
      end
      if (load_first) begin
        rd_kind <= load_ntt ? pass_kind : KIND_AUTO;
        rd_macro <= {first_poly, layout[first_poly]};
        running_target <= {first_poly, !layout[first_poly]};
      end
      if (auto_advance) begin
        rd_pair <= auto_pair;
      end
    end
  end

  assign auto_macro = running_target;

  // NTT beats on their way to the south port: bank input, three bank stages, lane register,
  // south register
  logic [ROUTE_STAGES:0]     route_valid;
  logic [ROUTE_STAGES:0]     route_inverse;
  logic [ROUTE_STAGES:0][7:0] route_beat;
  logic [ROUTE_STAGES:0][1:0] route_macro;

  assign route_valid[0] = rd_valid && rd_kind != KIND_AUTO;
  assign route_inverse[0] = rd_kind == KIND_INVERSE;
  assign route_beat[0] = rd_beat;
  assign route_macro[0] = running_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid[ROUTE_STAGES:1] <= '0;
      route_inverse[ROUTE_STAGES:1] <= '0;
      route_beat[ROUTE_STAGES:1] <= '0;
      route_macro[ROUTE_STAGES:1] <= '0;
    end
    else begin
      route_valid[ROUTE_STAGES:1] <= route_valid[ROUTE_STAGES-1:0];
      route_inverse[ROUTE_STAGES:1] <= route_inverse[ROUTE_STAGES-1:0];
      route_beat[ROUTE_STAGES:1] <= route_beat[ROUTE_STAGES-1:0];
      route_macro[ROUTE_STAGES:1] <= route_macro[ROUTE_STAGES-1:0];
    end
  end

  assign read_select_valid = route_valid[SELECT_STAGE];
  assign read_select_inverse = route_inverse[SELECT_STAGE];
  assign read_select_odd = route_beat[SELECT_STAGE][0];
  assign read_select_upper = route_beat[SELECT_STAGE][7];

  // Tag FIFO. A tag is pushed once its beat is at the south pins and popped by the next
  // write-back, so a write-back in the same cycle as its read data is still matched. The
  // head is kept in a register because it steers the whole write crossbar.
  logic [TAG_DEPTH-1:0][TAG_WIDTH-1:0] tag_memory;
  logic [4:0]                          tag_write_pointer;
  logic [4:0]                          tag_read_pointer;
  logic [5:0]                          tag_count;
  logic                                tag_nonempty;
  logic [TAG_WIDTH-1:0]                tag_head;
  logic [TAG_WIDTH-1:0]                tag_in;
  logic                                push;
  logic                                pop;
  logic [4:0]                          read_pointer_next;
  logic [5:0]                          count_next;

  assign tag_in = {route_inverse[ROUTE_STAGES], route_macro[ROUTE_STAGES], route_beat[ROUTE_STAGES]};
  assign push = route_valid[ROUTE_STAGES] && tag_count != 6'(TAG_DEPTH);
  assign pop = writeback_valid && tag_nonempty;
  assign read_pointer_next = tag_read_pointer + 5'(pop);
  assign count_next = tag_count + 6'(push) - 6'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_memory <= '0;
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      tag_count <= '0;
      tag_nonempty <= 1'b0;
      tag_head <= '0;
    end
    else begin
      if (push) begin
        tag_memory[tag_write_pointer] <= tag_in;
        tag_write_pointer <= tag_write_pointer + 5'd1;
      end
      tag_read_pointer <= read_pointer_next;
      tag_count <= count_next;
      tag_nonempty <= count_next != 6'd0;
      if (push && tag_write_pointer == read_pointer_next) begin
        tag_head <= tag_in;
      end
      else begin
        tag_head <= tag_memory[read_pointer_next];
      end
    end
  end

  // Write-back steering and rows. An inverse write-back goes to row n/2 of the top bank of
  // each column and row 128 + n/2 of the bottom one.
  logic [7:0] head_beat;

  assign head_beat = tag_head[7:0];
  assign write_valid = pop;
  assign write_inverse = tag_head[10];
  assign write_macro = tag_head[9:8];
  assign write_odd = head_beat[0];
  assign write_upper = head_beat[7];
  assign stray_writeback = writeback_valid && !tag_nonempty;

  for (genvar b = 0; b < 8; b++) begin : g_row
    logic bottom;

    assign bottom = (b >= 4) != head_beat[0];
    assign write_row[8*b +: 8] = write_inverse ? {bottom, head_beat[7:1]} : head_beat;
  end

  // Gate count: beats of accepted NTT passes whose write-back has not been taken yet
  logic [9:0] late_next;

  assign late_next = writeback_late + (load_ntt ? 10'd256 : 10'd0) - 10'(pop);
  assign writeback_taken = pop;

  // Writes on their way to the macros. A write loaded into the band register is held busy
  // for WRITE_HOLD cycles, which covers the bank input register and the cycles until the
  // registered pair_busy of its bank, sampled here once more, has taken over.
  logic [3:0]            auto_outstanding;
  logic [3:0]            auto_next;
  logic                  band_load;
  logic [WRITE_HOLD-2:0] write_hold;
  logic                  pair_busy_any;
  logic                  busy_next;

  assign auto_next = auto_outstanding + 4'(auto_advance) - 4'(auto_return);
  assign band_load = pop || auto_return;
  assign busy_next = valid_next || (auto_wait && !load_auto) || auto_start || late_next != 10'd0 || auto_next != 4'd0 || band_load || |write_hold || pair_busy_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_late <= '0;
      auto_outstanding <= '0;
      write_hold <= '0;
      pair_busy_any <= 1'b0;
      compute_busy <= 1'b0;
    end
    else begin
      writeback_late <= late_next;
      auto_outstanding <= auto_next;
      write_hold <= {write_hold[WRITE_HOLD-3:0], band_load};
      pair_busy_any <= |pair_busy;
      compute_busy <= busy_next;
    end
  end

endmodule
