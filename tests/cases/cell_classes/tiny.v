module tiny(clk, a, scan_in, scan_en, y);
  input clk;
  input a;
  input scan_in;
  input scan_en;
  output y;
  wire _1_;
  DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(y)
  );
  NAND2x1_ASAP7_75t_R _2_ (
    .A(a),
    .B(y),
    .Y(_1_)
  );
endmodule
