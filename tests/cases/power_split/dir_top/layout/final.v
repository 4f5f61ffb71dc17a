module dir_top (core_clk,
    d,
    link_clk,
    q,
    rdata);
 input core_clk;
 input d;
 input link_clk;
 output q;
 output [1:0] rdata;

 wire clk_core;
 wire clk_link;
 wire n1;
 wire n2;
 wire n3;
 wire [1:0] queue_data;

 BUFx2_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clk_core));
 BUFx2_ASAP7_75t_L clkbuf_0_link_clk (.A(link_clk),
    .Y(clk_link));
 dir_slice u_slice0 (.core_clk(clk_core),
    .d(d),
    .en(n1),
    .q(n2),
    .rdata(rdata));
 SDFHx1_ASAP7_75t_L \u_sync.q_reg$_DFF_P_  (.CLK(clk_link),
    .QN(n3),
    .D(n2),
    .SE(1'b0),
    .SI(d));
 INVx1_ASAP7_75t_L _5_ (.A(d),
    .Y(n1));
 BUFx2_ASAP7_75t_L hold5 (.A(n3),
    .Y(q));
 fakeregfile_64x64 \u_queue.u_macro  (.clk(clk_core),
    .rd_out(queue_data),
    .wd_in({n2,
    n3}));
endmodule
