module vt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
  INVx1_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_R u5 (.A(n4), .B(b), .Y(n5));
  INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  OR2x2_ASAP7_75t_R u7 (.A(n6), .B(a), .Y(n7));
  BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_L u9 (.A(n8), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  TAPCELL_ASAP7_75t_R tap3 ();
  TAPCELL_ASAP7_75t_R tap4 ();
endmodule
