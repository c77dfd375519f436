// Block of the flat timing and clock skew bad case: its flop is clocked
// eight buffers after the top's and its data input runs through sixteen
module case_block (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire c1, c2, c3, c4, c5, c6, c7, c8;
  wire w1, w2, w3, w4, w5, w6, w7, w8, w9, w10, w11, w12, w13, w14, w15, w16;
  wire qn;

  BUFx2_ASAP7_75t_R u_c1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R u_c2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R u_c3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R u_c4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R u_c5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R u_c6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_R u_c7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_R u_c8 (.A(c7), .Y(c8));

  BUFx2_ASAP7_75t_R u_d1 (.A(d), .Y(w1));
  BUFx2_ASAP7_75t_R u_d2 (.A(w1), .Y(w2));
  BUFx2_ASAP7_75t_R u_d3 (.A(w2), .Y(w3));
  BUFx2_ASAP7_75t_R u_d4 (.A(w3), .Y(w4));
  BUFx2_ASAP7_75t_R u_d5 (.A(w4), .Y(w5));
  BUFx2_ASAP7_75t_R u_d6 (.A(w5), .Y(w6));
  BUFx2_ASAP7_75t_R u_d7 (.A(w6), .Y(w7));
  BUFx2_ASAP7_75t_R u_d8 (.A(w7), .Y(w8));
  BUFx2_ASAP7_75t_R u_d9 (.A(w8), .Y(w9));
  BUFx2_ASAP7_75t_R u_d10 (.A(w9), .Y(w10));
  BUFx2_ASAP7_75t_R u_d11 (.A(w10), .Y(w11));
  BUFx2_ASAP7_75t_R u_d12 (.A(w11), .Y(w12));
  BUFx2_ASAP7_75t_R u_d13 (.A(w12), .Y(w13));
  BUFx2_ASAP7_75t_R u_d14 (.A(w13), .Y(w14));
  BUFx2_ASAP7_75t_R u_d15 (.A(w14), .Y(w15));
  BUFx2_ASAP7_75t_R u_d16 (.A(w15), .Y(w16));

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(c8), .D(w16), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
