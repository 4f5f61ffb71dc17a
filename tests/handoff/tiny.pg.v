// The small netlist with its supplies, for the LVS netlist read-back
module tiny (clk, d, q, VDD, VSS);
  input clk;
  input d;
  output q;
  inout VDD;
  inout VSS;
  wire n1;

  DFFHQNx1_ASAP7_75t_L r1 (.VDD(VDD), .VSS(VSS), .CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L u1 (.VDD(VDD), .VSS(VSS), .A(n1), .Y(q));
endmodule
