// A flop and an inverter, to show the hand-off timing read-back failing
module tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;

  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L u1 (.A(n1), .Y(q));
endmodule
