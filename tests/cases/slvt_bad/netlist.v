// written by hand as a bad input for flow/slvt_share.py: 2 of 3 cells are SLVT
module bad (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u4 ();
endmodule
