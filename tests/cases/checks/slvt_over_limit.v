// Slice netlist with SLVT above the limit

module eq_slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_R u3 (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_SL u8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_SL u9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_SL u10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
