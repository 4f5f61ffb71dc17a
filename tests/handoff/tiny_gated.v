// The small netlist behind a clock gate whose SE the SDC holds high, as the
// top's shift mode does: the read-back must still clock the register
module tiny (clk, en, se, d, q);
  input clk;
  input en;
  input se;
  input d;
  output q;
  wire gclk;
  wire n1;

  ICGx1_ASAP7_75t_L g1 (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(gclk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L u1 (.A(n1), .Y(q));
endmodule
