module leakage_case (a,
    y);
 input a;
 output y;

 wire n1;

 BUFx2_ASAP7_75t_R u_buf (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_R u_inv (.A(n1),
    .Y(y));
endmodule
