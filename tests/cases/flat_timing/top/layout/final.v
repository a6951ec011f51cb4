// Two placements of a three-cell partition around two top registers
module pmem (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clk_tree;
  wire launch;
  wire capture;
  wire spare_launch;
  wire spare_capture;

  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_tree), .D(data_in), .QN(launch));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_tree), .D(capture), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R u_spare_launch (.CLK(clk_tree), .D(data_in), .QN(spare_launch));
  pmem_bank u_bank0 (.clk(clk_tree), .rd_beat(launch), .rd_data(capture));
  pmem_bank u_bank1 (.clk(clk_tree), .rd_beat(spare_launch), .rd_data(spare_capture));
endmodule
