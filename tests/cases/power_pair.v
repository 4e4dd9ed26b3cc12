module power_pair (input clk, input a, output y);
  wire d;
  INVx2_ASAP7_75t_R u_inv (.A(a), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(y));
endmodule
