module dir_slice (core_clk,
    d,
    en,
    q,
    rdata);
 input core_clk;
 input d;
 input en;
 output q;
 output [1:0] rdata;

 wire clk_root;
 wire clk_gated;
 wire clk_inverted;
 wire clk_memory;
 wire n1;
 wire n2;
 wire n3;
 wire net4;

 BUFx2_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.GCLK(clk_gated),
    .CLK(clk_root),
    .ENA(en),
    .SE(1'b0));
 INVx1_ASAP7_75t_L clkinv_1 (.A(clk_root),
    .Y(clk_inverted));
 INVx1_ASAP7_75t_L clkinv_2 (.A(clk_inverted),
    .Y(clk_memory));
 SDFHx1_ASAP7_75t_L \u_stage.q_reg$_DFF_P_  (.CLK(clk_gated),
    .QN(n2),
    .D(n1),
    .SE(1'b0),
    .SI(d));
 DFFHQNx1_ASAP7_75t_L \u_out.q_reg$_DFF_P_  (.CLK(clk_root),
    .QN(q),
    .D(n3));
 AND2x2_ASAP7_75t_L _1_ (.A(d),
    .B(en),
    .Y(n1));
 BUFx2_ASAP7_75t_L hold1 (.A(n2),
    .Y(n3));
 fakeram_256x128 \u_memory.u_macro  (.ce_in(en),
    .clk(clk_memory),
    .we_in(net4),
    .addr_in({n1,
    d}),
    .rd_out({rdata[1],
    rdata[0]}),
    .wd_in({n2,
    n3}));
 TIEHIx1_ASAP7_75t_L tie_1 (.H(net4));
endmodule
