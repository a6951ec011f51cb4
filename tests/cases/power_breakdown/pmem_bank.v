module pmem_bank (clk,
    pair_overflow);
 input clk;
 output pair_overflow;

 wire clknet_0_clk;
 wire _1_;
 wire _2_;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \auto_valid_q$_SDFF_PP0_  (.CLK(clknet_0_clk),
    .D(_2_),
    .QN(_1_),
    .SE(1'b0),
    .SI(_1_));
 INVx1_ASAP7_75t_R _3_ (.A(_1_),
    .Y(_2_));
 BUFx2_ASAP7_75t_R output1 (.A(_1_),
    .Y(pair_overflow));
endmodule
