module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
