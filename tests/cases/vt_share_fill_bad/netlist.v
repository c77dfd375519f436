// ----------------------------------------------------------------------------
// netlist.v   bad case: SLVT logic hidden among fill
// ----------------------------------------------------------------------------
module case_block (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLER_ASAP7_75t_R u_fill_0 ();
  FILLER_ASAP7_75t_R u_fill_1 ();
  FILLER_ASAP7_75t_R u_fill_2 ();
  FILLER_ASAP7_75t_R u_fill_3 ();
  FILLER_ASAP7_75t_R u_fill_4 ();
  FILLER_ASAP7_75t_R u_fill_5 ();
  FILLER_ASAP7_75t_R u_fill_6 ();
  FILLER_ASAP7_75t_R u_fill_7 ();
  FILLERxp5_ASAP7_75t_R u_fill_8 ();
  FILLERxp5_ASAP7_75t_R u_fill_9 ();
endmodule
