// Input register, one inverter, output register and an SRAM on the clock
module pmem_bank (clk, rd_beat, rd_data);
  input clk;
  input rd_beat;
  output rd_data;

  wire beat_q;
  wire beat_n;

  DFFHQNx1_ASAP7_75t_R beat_reg (.CLK(clk), .D(rd_beat), .QN(beat_q));
  INVx1_ASAP7_75t_R u_invert (.A(beat_q), .Y(beat_n));
  DFFHQNx1_ASAP7_75t_R rd_data_reg (.CLK(clk), .D(beat_n), .QN(rd_data));
  fakeram_256x64 u_sram (.clk(clk));
endmodule
