module slvt_heavy (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
  INVx2_ASAP7_75t_R u_out (.A(n2), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x128 u_ram (.clk(clk), .addr_in(8'd0), .ce_in(1'b0), .we_in(1'b0), .wd_in(128'd0), .rd_out());
endmodule
