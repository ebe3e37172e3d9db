// SLVT-heavy netlist pair that check-slvt must reject

module hrb_bank (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap1 ();
endmodule

module hrb_top (a, y);
  input a;
  output y;
  wire n1, n2;
  hrb_bank u_bank0 (.a(a), .y(n1));
  hrb_bank u_bank1 (.a(n1), .y(n2));
  BUFx2_ASAP7_75t_L u_out (.A(n2), .Y(y));
endmodule
