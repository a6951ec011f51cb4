// Partition netlist whose chain is cut after its second flop
module pmem_bank (clk, rst_n, scan_in, scan_en, test_mode, scan_out, bank_id, rd_valid, rd_kind,
    rd_macro, rd_beat, rd_pair, pass_galois, pass_modulus, wr_macro, wr_lo_valid, wr_hi_valid,
    wr_lo_row, wr_hi_row, wr_lo_data, wr_hi_data, fill_valid, fill_macro, fill_row, fill_data,
    drain_valid, drain_macro, drain_row, rd_data_valid, rd_data_auto, rd_data, rd_lo_dest,
    rd_hi_dest, drain_data_valid, drain_data, pair_busy, pair_overflow);
 input clk;
 input rst_n;
 input scan_in;
 input scan_en;
 input test_mode;
 output scan_out;
 input [2:0] bank_id;
 input rd_valid;
 input [1:0] rd_kind;
 input [1:0] rd_macro;
 input [7:0] rd_beat;
 input [9:0] rd_pair;
 input [12:0] pass_galois;
 input [31:0] pass_modulus;
 input [1:0] wr_macro;
 input wr_lo_valid;
 input wr_hi_valid;
 input [7:0] wr_lo_row;
 input [7:0] wr_hi_row;
 input [31:0] wr_lo_data;
 input [31:0] wr_hi_data;
 input fill_valid;
 input [1:0] fill_macro;
 input [7:0] fill_row;
 input [63:0] fill_data;
 input drain_valid;
 input [1:0] drain_macro;
 input [7:0] drain_row;
 output rd_data_valid;
 output rd_data_auto;
 output [63:0] rd_data;
 output [10:0] rd_lo_dest;
 output [10:0] rd_hi_dest;
 output drain_data_valid;
 output [63:0] drain_data;
 output pair_busy;
 output pair_overflow;

 wire clknet;
 wire scan_net;
 wire stage0;
 wire stage1;
 wire low;

 BUFx4_ASAP7_75t_R clkbuf (.A(clk),
    .Y(clknet));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in),
    .Y(scan_net));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R \rd_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(rd_valid),
    .SE(scan_en),
    .SI(scan_net),
    .QN(stage0));
 SDFHx1_ASAP7_75t_R \fill_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(fill_valid),
    .SE(scan_en),
    .SI(stage0),
    .QN(stage1));
 SDFHx1_ASAP7_75t_R \drain_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(drain_valid),
    .SE(scan_en),
    .SI(low),
    .QN(scan_out));
 INVx1_ASAP7_75t_R rd_valid_out (.A(stage1),
    .Y(rd_data_valid));
endmodule
