// Top of the flat timing and clock skew bad case
module case_top (clk, din, dout);
  input  clk;
  input  din;
  output dout;

  wire a_n, a, b, out_n;

  DFFHQNx1_ASAP7_75t_R u_in (.CLK(clk), .D(din), .QN(a_n));
  INVx1_ASAP7_75t_R u_in_inv (.A(a_n), .Y(a));
  case_block u_block (.clk(clk), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R u_out (.CLK(clk), .D(b), .QN(out_n));
  INVx1_ASAP7_75t_R u_out_inv (.A(out_n), .Y(dout));
endmodule
