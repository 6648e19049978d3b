module lane (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y));
endmodule

module kangaroo_csi (a, y);
  input [3:0] a;
  output [3:0] y;
  wire [3:0] b;
  lane u_lane0 (.a(a[0]), .y(b[0]));
  lane u_lane1 (.a(a[1]), .y(b[1]));
  lane u_lane2 (.a(a[2]), .y(b[2]));
  lane u_lane3 (.a(a[3]), .y(b[3]));
  BUFx2_ASAP7_75t_L u_out0 (.A(b[0]), .Y(y[0]));
  BUFx2_ASAP7_75t_L u_out1 (.A(b[1]), .Y(y[1]));
  BUFx2_ASAP7_75t_L u_out2 (.A(b[2]), .Y(y[2]));
  BUFx2_ASAP7_75t_L u_out3 (.A(b[3]), .Y(y[3]));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  NAND2xp5_ASAP7_75t_L u_nand0 (.A(a[0]), .B(a[1]), .Y());
  NAND2xp5_ASAP7_75t_L u_nand1 (.A(a[2]), .B(a[3]), .Y());
  NAND2xp5_ASAP7_75t_R u_nand2 (.A(a[0]), .B(a[3]), .Y());
  NAND2xp5_ASAP7_75t_R u_nand3 (.A(a[1]), .B(a[2]), .Y());
endmodule
