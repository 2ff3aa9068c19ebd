module cells_bad (input wire clk, input wire a, input wire b, output wire y);
  wire n1, n2, n3;
  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv2 (.A(n2), .Y(n3));
  DFFHQx4_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .Q(y));
endmodule
