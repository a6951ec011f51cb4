// Top netlist whose pclk chain ends in a clk flop, with partitions of two flops each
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
 wire stage0;

 BUFx4_ASAP7_75t_R clkbuf (.A(clk),
    .Y(clknet));
 SDFHx1_ASAP7_75t_R \rd_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(rd_valid),
    .SE(scan_en),
    .SI(scan_in),
    .QN(stage0));
 SDFHx1_ASAP7_75t_R \fill_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(fill_valid),
    .SE(scan_en),
    .SI(stage0),
    .QN(scan_out));
endmodule

module pmem (clk, rst_n, pclk, presetn, seq_cmd, seq_valid, seq_ready, bf_rd_data, bf_rd_valid,
    bf_wb_data, bf_wb_valid, fd_fill_data, fd_fill_valid, fd_fill_ready, fd_drain_data,
    fd_drain_valid, fd_drain_ready, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
    apb_prdata, apb_pready, apb_pslverr, scan_in, scan_out, scan_en, test_mode);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input [63:0] seq_cmd;
 input seq_valid;
 output seq_ready;
 output [511:0] bf_rd_data;
 output bf_rd_valid;
 input [511:0] bf_wb_data;
 input bf_wb_valid;
 input [255:0] fd_fill_data;
 input fd_fill_valid;
 output fd_fill_ready;
 output [255:0] fd_drain_data;
 output fd_drain_valid;
 input fd_drain_ready;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input [9:0] scan_in;
 output [9:0] scan_out;
 input scan_en;
 input test_mode;

 wire clknet;
 wire pclknet;
 wire core0;
 wire apb0;

 BUFx4_ASAP7_75t_R clkbuf (.A(clk),
    .Y(clknet));
 BUFx4_ASAP7_75t_R pclkbuf (.A(pclk),
    .Y(pclknet));
 SDFHx1_ASAP7_75t_R \seq_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(seq_valid),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(core0));
 SDFHx1_ASAP7_75t_R \bf_wb_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(bf_wb_valid),
    .SE(scan_en),
    .SI(core0),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_apb.select_q$_SDFF_PP0_  (.CLK(pclknet),
    .D(apb_psel),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(apb0));
 SDFHx1_ASAP7_75t_R \fd_fill_valid_q$_SDFF_PP0_  (.CLK(clknet),
    .D(fd_fill_valid),
    .SE(scan_en),
    .SI(apb0),
    .QN(scan_out[1]));
 pmem_bank u_bank0 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[2]));
 pmem_bank u_bank1 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[3]));
 pmem_bank u_bank2 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[4]));
 pmem_bank u_bank3 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[5]));
 pmem_bank u_bank4 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[6]));
 pmem_bank u_bank5 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[7]));
 pmem_bank u_bank6 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[8]));
 pmem_bank u_bank7 (.clk(clknet),
    .rst_n(rst_n),
    .scan_in(scan_in[9]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out[9]));
endmodule
