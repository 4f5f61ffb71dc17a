// Directed smoke testbench of dir_slice alone
`timescale 1ns / 1ps

module tb_dir_slice;

  localparam logic [3:0] RD_SHARED = 4'd0;
  localparam logic [3:0] RD_EXCL   = 4'd1;
  localparam logic [3:0] EVICT     = 4'd2;
  localparam logic [3:0] CFG       = 4'd15;
  localparam logic [3:0] GRANT_S   = 4'd0;
  localparam logic [3:0] GRANT_E   = 4'd1;
  localparam logic [3:0] DONE      = 4'd2;
  localparam logic [3:0] RETRY     = 4'd3;
  localparam logic [3:0] ERROR     = 4'd4;
  localparam logic [3:0] GRANT_R   = 4'd8;
  localparam logic [1:0] SLICE     = 2'd1;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic [1:0]  req_port = '0;
  logic        req_policy = 1'b0;
  logic        req_ready;
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic [1:0]  rsp_port;
  logic        rsp_ready = 1'b1;
  logic        rcl_valid;
  logic [73:0] rcl_data;
  logic        rcl_ready = 1'b1;
  logic        def_valid;
  logic [71:0] def_data;
  logic        def_policy;
  logic        def_ready = 1'b1;
  logic        cpl_valid = 1'b0;
  logic [72:0] cpl_data = '0;
  logic        cpl_ready;
  logic [3:0]  scan_out;

  always #0.5 core_clk = ~core_clk;

  dir_slice u_dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_port   (req_port),
    .req_policy (req_policy),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_port   (rsp_port),
    .rsp_ready  (rsp_ready),
    .rcl_valid  (rcl_valid),
    .rcl_data   (rcl_data),
    .rcl_ready  (rcl_ready),
    .def_valid  (def_valid),
    .def_data   (def_data),
    .def_policy (def_policy),
    .def_ready  (def_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready)
  );

  // cycle counter and monitors
  int          cycle = 0;
  int          errors = 0;
  int          forwards = 0;
  logic [65:0] rsp_log[$];
  int          rsp_cycle[$];
  logic [73:0] rcl_log[$];
  logic [72:0] def_log[$];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rsp_valid && rsp_ready) begin
      rsp_log.push_back({rsp_port, rsp_data});
      rsp_cycle.push_back(cycle);
    end
    if (rcl_valid && rcl_ready) begin
      rcl_log.push_back(rcl_data);
    end
    if (def_valid && def_ready) begin
      def_log.push_back({def_policy, def_data});
    end
    if (u_dut.s0_valid && u_dut.s0_forward) begin
      forwards <= forwards + 1;
    end
  end

  // message builders
  function automatic logic [33:0] line(logic [23:0] tag, logic [7:0] set);
    return {tag, set, SLICE};
  endfunction

  function automatic logic [63:0] request(logic [3:0] opcode, logic [33:0] address, logic [5:0] requester,
                                          logic [19:0] tag);
    return {opcode, address, requester, tag};
  endfunction

  function automatic logic [33:0] image(logic [1:0] state, logic coarse, logic [2:0] count,
                                        logic [23:0] sharers, logic [3:0] way);
    return {state, coarse, count, sharers, way};
  endfunction

  function automatic logic [63:0] inject(logic [3:0] way, logic [5:0] first, logic [5:0] second, logic both,
                                         logic [19:0] tag);
    return {CFG, 3'd2, 5'd0, way, first, second, both, 7'd0, SLICE, 6'd0, tag};
  endfunction

  function automatic logic [65:0] response(logic [1:0] port, logic [3:0] code, logic [19:0] tag,
                                           logic [5:0] requester, logic [33:0] payload);
    return {port, code, tag, requester, payload};
  endfunction

  function automatic logic [23:0] pointers(logic [5:0] p0, logic [5:0] p1, logic [5:0] p2, logic [5:0] p3);
    return {p3, p2, p1, p0};
  endfunction

  // drivers
  int accept_cycle;

  task automatic send(logic [63:0] word, logic [1:0] port, logic policy);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_data = word;
    req_port = port;
    req_policy = policy;
    while (!req_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    accept_cycle = cycle;
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic send_pair(logic [63:0] first, logic [63:0] second, logic [1:0] port);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_data = first;
    req_port = port;
    req_policy = 1'b0;
    while (!req_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    @(negedge core_clk);
    req_data = second;
    while (!req_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic send_cpl(logic [72:0] word);
    @(negedge core_clk);
    cpl_valid = 1'b1;
    cpl_data = word;
    while (!cpl_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    @(negedge core_clk);
    cpl_valid = 1'b0;
  endtask

  // checkers
  task automatic expect_response(string name, logic [65:0] expected);
    int waited;
    waited = 0;
    while (rsp_log.size() == 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    #0.1;
    if (rsp_log.size() == 0) begin
      $display("FAIL %s: no response", name);
      errors++;
    end else begin
      logic [65:0] seen;
      seen = rsp_log.pop_front();
      void'(rsp_cycle.pop_front());
      if (seen !== expected) begin
        $display("FAIL %s: response %h, expected %h", name, seen, expected);
        errors++;
      end else begin
        $display("ok   %s", name);
      end
    end
  endtask

  task automatic expect_silence(string name, int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
    if (rsp_log.size() != 0) begin
      $display("FAIL %s: unexpected response %h", name, rsp_log[0]);
      errors++;
      rsp_log.delete();
      rsp_cycle.delete();
    end else begin
      $display("ok   %s", name);
    end
  endtask

  task automatic expect_rcl(string name, logic [73:0] expected);
    int waited;
    waited = 0;
    while (rcl_log.size() == 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    #0.1;
    if (rcl_log.size() == 0) begin
      $display("FAIL %s: no recall descriptor", name);
      errors++;
    end else begin
      logic [73:0] seen;
      seen = rcl_log.pop_front();
      if (seen !== expected) begin
        $display("FAIL %s: descriptor %h, expected %h", name, seen, expected);
        errors++;
      end else begin
        $display("ok   %s", name);
      end
    end
  endtask

  task automatic expect_def(string name, logic [72:0] expected);
    int waited;
    waited = 0;
    while (def_log.size() == 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    #0.1;
    if (def_log.size() == 0) begin
      $display("FAIL %s: no deferred message", name);
      errors++;
    end else begin
      logic [72:0] seen;
      seen = def_log.pop_front();
      if (seen !== expected) begin
        $display("FAIL %s: deferred message %h, expected %h", name, seen, expected);
        errors++;
      end else begin
        $display("ok   %s", name);
      end
    end
  endtask

  task automatic next_rcl(output logic [73:0] seen);
    int waited;
    waited = 0;
    while (rcl_log.size() == 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    #0.1;
    if (rcl_log.size() != 0) begin
      seen = rcl_log.pop_front();
    end else begin
      $display("FAIL no recall descriptor");
      errors++;
      seen = '0;
    end
  endtask

  task automatic drain_response();
    while (rsp_log.size() == 0) @(posedge core_clk);
    void'(rsp_log.pop_front());
    void'(rsp_cycle.pop_front());
  endtask

  task automatic check(string name, logic condition);
    if (!condition) begin
      $display("FAIL %s", name);
      errors++;
    end else begin
      $display("ok   %s", name);
    end
  endtask

  // scenario
  logic [33:0] line_a;
  logic [33:0] line_b;
  logic [33:0] line_c;
  logic [33:0] line_d;
  logic [33:0] line_e;
  logic [33:0] line_f;
  logic [33:0] line_g;
  logic [63:0] deferred_read;
  int          ready_cycle;
  int          latency;
  int          latency_low;
  int          latency_high;
  logic [33:0] line_limit[33];
  int          forwards_before;
  logic [23:0] way_tag[10];
  logic        way_exclusive[10];
  logic [5:0]  way_agent[10];
  int          victim_order[16] = '{0, 8, 4, 9, 2, 8, 6, 9, 1, 8, 5, 9, 3, 8, 7, 9};
  logic [33:0] line_r;
  logic [33:0] line_s;
  logic [33:0] line_x;
  logic [33:0] line_y;
  logic [33:0] line_z;
  logic [73:0] descriptor;
  logic [14:0] plru_before;
  int          evicted_way;
  int          taken_cycle;
  int          held_cycles;

  initial begin
    line_a = line(24'h00a001, 8'd5);
    line_b = line(24'h00b001, 8'd6);
    line_c = line(24'h00c001, 8'd7);
    line_d = line(24'h00d001, 8'd9);
    line_e = line(24'h00e001, 8'd9);

    // reset and initialization sweep
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    ready_cycle = cycle;
    while (!req_ready) begin
      @(negedge core_clk);
    end
    ready_cycle = cycle - ready_cycle;
    $display("req_ready rose %0d cycles after reset", ready_cycle);
    check("initialization takes 256 to 270 cycles", ready_cycle >= 256 && ready_cycle <= 270);

    // read shared miss, then hits
    send(request(RD_SHARED, line_a, 6'd1, 20'h00011), 2'd2, 1'b0);
    while (rsp_log.size() == 0) @(posedge core_clk);
    latency = rsp_cycle[0] - 1 - accept_cycle;
    $display("idle latency %0d cycles from acceptance to rsp_valid", latency);
    check("idle latency at most 5 cycles", latency <= 5);
    expect_response("read shared miss allocates way 0",
                    response(2'd2, GRANT_S, 20'h00011, 6'd1, image(2'd0, 1'b0, 3'd0, 24'd0, 4'd0)));
    send(request(RD_SHARED, line_a, 6'd2, 20'h00012), 2'd1, 1'b0);
    expect_response("read shared hit adds a sharer",
                    response(2'd1, GRANT_S, 20'h00012, 6'd2, image(2'd1, 1'b0, 3'd1, pointers(6'd1, 0, 0, 0), 4'd0)));
    send(request(RD_SHARED, line_a, 6'd1, 20'h00013), 2'd1, 1'b0);
    expect_response("read shared by a sharer keeps the entry",
                    response(2'd1, GRANT_S, 20'h00013, 6'd1, image(2'd1, 1'b0, 3'd2, pointers(6'd1, 6'd2, 0, 0), 4'd0)));

    // idle latency in both slot phases
    latency_low = 100;
    latency_high = 0;
    for (int gap = 0; gap < 2; gap++) begin
      repeat (gap) @(posedge core_clk);
      send(request(RD_SHARED, line_a, 6'd1, 20'h00014), 2'd1, 1'b0);
      while (rsp_log.size() == 0) @(posedge core_clk);
      latency = rsp_cycle[0] - 1 - accept_cycle;
      latency_low = (latency < latency_low) ? latency : latency_low;
      latency_high = (latency > latency_high) ? latency : latency_high;
      void'(rsp_log.pop_front());
      void'(rsp_cycle.pop_front());
    end
    $display("idle latency %0d to %0d cycles", latency_low, latency_high);
    check("idle latency is 4 cycles, or 5 when the read slot is missed", latency_low == 4 && latency_high == 5);

    // exclusive and evict
    send(request(RD_EXCL, line_a, 6'd3, 20'h00021), 2'd0, 1'b0);
    expect_response("read exclusive hit",
                    response(2'd0, GRANT_E, 20'h00021, 6'd3, image(2'd1, 1'b0, 3'd2, pointers(6'd1, 6'd2, 0, 0), 4'd0)));
    send(request(RD_SHARED, line_a, 6'd4, 20'h00022), 2'd0, 1'b0);
    expect_response("read shared of an exclusive line",
                    response(2'd0, GRANT_S, 20'h00022, 6'd4, image(2'd2, 1'b0, 3'd1, pointers(6'd3, 0, 0, 0), 4'd0)));
    send(request(EVICT, line_a, 6'd3, 20'h00023), 2'd3, 1'b0);
    expect_response("evict of the first of two pointers",
                    response(2'd3, DONE, 20'h00023, 6'd3, image(2'd1, 1'b0, 3'd2, pointers(6'd3, 6'd4, 0, 0), 4'd0)));
    send(request(EVICT, line_a, 6'd4, 20'h00024), 2'd3, 1'b0);
    expect_response("evict of the last pointer",
                    response(2'd3, DONE, 20'h00024, 6'd4, image(2'd1, 1'b0, 3'd1, pointers(6'd4, 0, 0, 0), 4'd0)));
    send(request(EVICT, line_a, 6'd4, 20'h00025), 2'd3, 1'b0);
    expect_response("evict miss",
                    response(2'd3, DONE, 20'h00025, 6'd4, image(2'd0, 1'b0, 3'd0, 24'd0, 4'd0)));

    // overflow in a convert region
    for (int r = 0; r < 4; r++) begin
      send(request(RD_SHARED, line_b, 6'(8 + 4 * r), 20'h00030 + 20'(r)), 2'd0, 1'b0);
      void'(rsp_log.size());
      while (rsp_log.size() == 0) @(posedge core_clk);
      void'(rsp_log.pop_front());
      void'(rsp_cycle.pop_front());
    end
    send(request(RD_SHARED, line_b, 6'd40, 20'h00035), 2'd0, 1'b0);
    expect_response("fifth sharer in a convert region",
                    response(2'd0, GRANT_S, 20'h00035, 6'd40,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd8, 6'd12, 6'd16, 6'd20), 4'd0)));
    send(request(RD_SHARED, line_b, 6'd41, 20'h00036), 2'd0, 1'b0);
    expect_response("coarse vector after conversion",
                    response(2'd0, GRANT_S, 20'h00036, 6'd41,
                             image(2'd1, 1'b1, 3'd4, 24'h00043c, 4'd0)));

    // overflow in a recall region, deferral, completion and replay
    for (int r = 0; r < 4; r++) begin
      send(request(RD_SHARED, line_c, 6'(10 + r), 20'h00040 + 20'(r)), 2'd1, 1'b1);
      while (rsp_log.size() == 0) @(posedge core_clk);
      void'(rsp_log.pop_front());
      void'(rsp_cycle.pop_front());
    end
    send(request(RD_SHARED, line_c, 6'd14, 20'h00044), 2'd2, 1'b1);
    expect_silence("overflow in a recall region waits", 12);
    expect_rcl("overflow descriptor",
               {1'b0, 5'd0, line_c, 6'd11, 6'd14, 20'h00044, 2'd2});
    deferred_read = request(RD_SHARED, line_c, 6'd15, 20'h00045);
    send(deferred_read, 2'd3, 1'b1);
    expect_silence("read of a busy line is deferred", 12);
    expect_def("deferred read message", {1'b1, 1'b0, 5'd0, deferred_read, 2'd3});
    send(request(EVICT, line_c, 6'd10, 20'h00046), 2'd0, 1'b1);
    expect_response("evict of a busy line retries",
                    response(2'd0, RETRY, 20'h00046, 6'd10, 34'd0));
    check("a retried evict takes no reservation", !u_dut.reservation_held);
    send_cpl({2'd2, 5'd0, line_c[33:2], 6'd11, 6'd14, 20'h00044, 2'd2});
    expect_response("overflow completion answers the waiting read with GRANT_R",
                    response(2'd2, GRANT_R, 20'h00044, 6'd14,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd10, 6'd14, 6'd12, 6'd13), 4'd0)));
    expect_def("completion done", {1'b0, 1'b1, 5'd0, 66'd0});
    send_cpl({2'd0, 4'd0, 1'b1, deferred_read, 2'd3});
    expect_silence("replay overflows again", 12);
    expect_rcl("second overflow descriptor",
               {1'b0, 5'd0, line_c, 6'd12, 6'd15, 20'h00045, 2'd3});
    send_cpl({2'd2, 5'd0, line_c[33:2], 6'd12, 6'd15, 20'h00045, 2'd3});
    expect_response("second completion",
                    response(2'd3, GRANT_R, 20'h00045, 6'd15,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd10, 6'd14, 6'd15, 6'd13), 4'd0)));
    check("no done without a deferral", def_log.size() == 0);

    // back-to-back lookups of one set
    forwards_before = forwards;
    send_pair(request(RD_SHARED, line_d, 6'd20, 20'h00050), request(RD_SHARED, line_e, 6'd21, 20'h00051), 2'd1);
    expect_response("first of a same-set pair",
                    response(2'd1, GRANT_S, 20'h00050, 6'd20, image(2'd0, 1'b0, 3'd0, 24'd0, 4'd0)));
    expect_response("second of a same-set pair sees the first allocation",
                    response(2'd1, GRANT_S, 20'h00051, 6'd21, image(2'd0, 1'b0, 3'd0, 24'd0, 4'd1)));
    send_pair(request(RD_EXCL, line_d, 6'd22, 20'h00052), request(RD_SHARED, line_d, 6'd23, 20'h00053), 2'd2);
    expect_response("exclusive before a same-line read",
                    response(2'd2, GRANT_E, 20'h00052, 6'd22, image(2'd1, 1'b0, 3'd1, pointers(6'd20, 0, 0, 0), 4'd0)));
    expect_response("same-line read sees the exclusive owner",
                    response(2'd2, GRANT_S, 20'h00053, 6'd23, image(2'd2, 1'b0, 3'd1, pointers(6'd22, 0, 0, 0), 4'd0)));
    check("back-to-back pairs used the forward register", forwards - forwards_before == 2);

    // eviction when the set is full
    for (int w = 0; w < 10; w++) begin
      way_tag[w] = 24'h00f000 + 24'(w);
      way_exclusive[w] = 1'b1;
      way_agent[w] = 6'd30;
      send(request(RD_EXCL, line(way_tag[w], 8'd11), 6'd30, 20'h00060 + 20'(w)), 2'd0, 1'b0);
      expect_response($sformatf("read exclusive miss allocates way %0d", w),
                      response(2'd0, GRANT_E, 20'h00060 + 20'(w), 6'd30, image(2'd0, 1'b0, 3'd0, 24'd0, 4'(w))));
    end

    // The tree already points away from way 9, so this hit leaves it as it is.
    send(request(RD_SHARED, line(way_tag[9], 8'd11), 6'd30, 20'h0006a), 2'd2, 1'b0);
    expect_response("read shared by the owner hits way 9",
                    response(2'd2, GRANT_S, 20'h0006a, 6'd30, image(2'd2, 1'b0, 3'd1, pointers(6'd30, 0, 0, 0), 4'd9)));

    // victim order over ten ways
    // Each round frees the way that the tree names and allocates it again, so the
    // order follows from the tree rule alone.
    for (int k = 0; k < 16; k++) begin
      int          victim;
      logic [3:0]  opcode;
      logic [5:0]  agent;
      victim = victim_order[k];
      line_f = line(24'h00f100 + 24'(k), 8'd11);
      line_g = line(way_tag[victim], 8'd11);
      opcode = k[0] ? RD_EXCL : RD_SHARED;
      agent = k[0] ? 6'd32 : 6'd31;
      send(request(opcode, line_f, agent, 20'h00070 + 20'(k)), 2'd1, 1'b0);
      expect_response($sformatf("miss %0d in a full set retries", k),
                      response(2'd1, RETRY, 20'h00070 + 20'(k), agent, 34'd3));
      expect_rcl($sformatf("eviction %0d takes way %0d, which the tree names", k, victim),
                 {1'b1, 5'd0, line_g, way_exclusive[victim], 3'd1, 1'b0, pointers(way_agent[victim], 0, 0, 0), 5'd0});
      if (k == 0) begin
        send(request(opcode, line_f, agent, 20'h00170), 2'd1, 1'b0);
        expect_response("miss while an eviction is in flight retries",
                        response(2'd1, RETRY, 20'h00170, agent, 34'd3));
      end
      send_cpl({2'd3, 5'd0, line_g[33:2], 34'd0});
      expect_silence($sformatf("eviction completion %0d answers nobody", k), 12);
      check($sformatf("retried miss %0d holds the reservation", k),
            u_dut.reservation_held && u_dut.reserved_line == line_f[33:2] && u_dut.reserved_requester == agent);
      send(request(opcode, line_f, agent, 20'h00270 + 20'(k)), 2'd1, 1'b0);
      expect_response($sformatf("resent miss %0d takes the freed way %0d", k, victim),
                      response(2'd1, k[0] ? GRANT_E : GRANT_S, 20'h00270 + 20'(k), agent,
                               image(2'd0, 1'b0, 3'd0, 24'd0, 4'(victim))));
      check($sformatf("granted miss %0d releases the reservation", k), !u_dut.reservation_held);
      way_tag[victim] = 24'h00f100 + 24'(k);
      way_exclusive[victim] = k[0];
      way_agent[victim] = agent;
    end

    // back pressure on responses
    rsp_ready = 1'b0;
    fork
      for (int r = 0; r < 6; r++) begin
        send(request(RD_SHARED, line_a, 6'(r), 20'h00080 + 20'(r)), 2'd0, 1'b0);
      end
    join_none
    repeat (30) @(posedge core_clk);
    check("back pressure holds three responses", rsp_log.size() == 0 && u_dut.rsp_count == 3);
    rsp_ready = 1'b1;
    repeat (40) @(posedge core_clk);
    check("all six responses leave after back pressure", rsp_log.size() == 6);
    rsp_log.delete();
    rsp_cycle.delete();

    // configuration packets
    send({CFG, 3'd0, 3'd2, 1'b1, 1'b1, 22'h12345, 2'd0, SLICE, 6'd0, 20'h00090}, 2'd3, 1'b0);
    expect_response("region write is answered done", response(2'd3, DONE, 20'h00090, 6'd0, 34'd0));
    send({CFG, 3'd5, 57'd0}, 2'd3, 1'b0);
    expect_response("unknown configuration operation", response(2'd3, ERROR, 20'h00000, 6'd0, 34'd2));
    send(request(4'd7, line_a, 6'd9, 20'h00091), 2'd3, 1'b0);
    expect_response("unknown opcode", response(2'd3, ERROR, 20'h00091, 6'd9, 34'd1));

    // single error injected into way 1 of set 9 (line_e)
    send(inject(4'd1, 6'd40, 6'd0, 1'b0, 20'h000a0), 2'd3, 1'b0);
    expect_response("inject is answered done", response(2'd3, DONE, 20'h000a0, 6'd0, 34'd0));
    send(request(RD_SHARED, line_e, 6'd21, 20'h000a1), 2'd3, 1'b0);
    expect_response("read that writes the injected row",
                    response(2'd3, GRANT_S, 20'h000a1, 6'd21, image(2'd1, 1'b0, 3'd1, pointers(6'd21, 0, 0, 0), 4'd1)));
    send(request(RD_SHARED, line_e, 6'd24, 20'h000a2), 2'd3, 1'b0);
    expect_response("read corrects the single error",
                    response(2'd3, GRANT_S, 20'h000a2, 6'd24, image(2'd1, 1'b0, 3'd1, pointers(6'd21, 0, 0, 0), 4'd1)));
    send({CFG, 3'd3, 57'd0}, 2'd1, 1'b0);
    expect_response("counters after one corrected error", response(2'd1, DONE, 20'h00000, 6'd0, {16'd1, 16'd0, 2'd0}));

    // double error injected into way 1 of set 9, then lookups of the set
    send(inject(4'd1, 6'd40, 6'd41, 1'b1, 20'h000b0), 2'd3, 1'b0);
    expect_response("double inject is answered done", response(2'd3, DONE, 20'h000b0, 6'd0, 34'd0));
    send(request(RD_SHARED, line_d, 6'd25, 20'h000b1), 2'd3, 1'b0);
    expect_response("read of way 0 writes the double error into way 1",
                    response(2'd3, GRANT_S, 20'h000b1, 6'd25, image(2'd1, 1'b0, 3'd2, pointers(6'd22, 6'd23, 0, 0), 4'd0)));
    send(request(RD_SHARED, line_d, 6'd26, 20'h000b2), 2'd3, 1'b0);
    expect_response("hit on a healthy way beside an uncorrectable one",
                    response(2'd3, GRANT_S, 20'h000b2, 6'd26, image(2'd1, 1'b0, 3'd3, pointers(6'd22, 6'd23, 6'd25, 0), 4'd0)));
    send(request(RD_SHARED, line_e, 6'd27, 20'h000b3), 2'd3, 1'b0);
    expect_response("line of the uncorrectable way gets an error",
                    response(2'd3, ERROR, 20'h000b3, 6'd27, 34'd0));
    send({CFG, 3'd3, 57'd0}, 2'd1, 1'b0);
    expect_response("counters after two uncorrectable reads", response(2'd1, DONE, 20'h00000, 6'd0, {16'd1, 16'd2, 2'd0}));

    // single error injected into way 9 of set 11
    line_f = line(way_tag[9], 8'd11);
    send(inject(4'd9, 6'd63, 6'd5, 1'b0, 20'h000c0), 2'd0, 1'b0);
    expect_response("inject into way 9 is answered done", response(2'd0, DONE, 20'h000c0, 6'd0, 34'd0));
    send(request(RD_SHARED, line_f, way_agent[9], 20'h000c1), 2'd0, 1'b0);
    expect_response("hit on way 9 writes the injected row",
                    response(2'd0, GRANT_S, 20'h000c1, way_agent[9],
                             image(way_exclusive[9] ? 2'd2 : 2'd1, 1'b0, 3'd1, pointers(way_agent[9], 0, 0, 0), 4'd9)));
    send(request(RD_SHARED, line_f, way_agent[9], 20'h000c2), 2'd0, 1'b0);
    expect_response("hit on way 9 after its single error is corrected",
                    response(2'd0, GRANT_S, 20'h000c2, way_agent[9],
                             image(way_exclusive[9] ? 2'd2 : 2'd1, 1'b0, 3'd1, pointers(way_agent[9], 0, 0, 0), 4'd9)));
    send({CFG, 3'd3, 57'd0}, 2'd1, 1'b0);
    expect_response("counters after the error in way 9", response(2'd1, DONE, 20'h00000, 6'd0, {16'd2, 16'd2, 2'd0}));

    // ways 10 to 15 inject nothing
    send(inject(4'd12, 6'd1, 6'd2, 1'b1, 20'h000d0), 2'd0, 1'b0);
    expect_response("inject into way 12 is answered done", response(2'd0, DONE, 20'h000d0, 6'd0, 34'd0));
    send(request(RD_SHARED, line_f, way_agent[9], 20'h000d1), 2'd0, 1'b0);
    expect_response("row write after an inject into way 12",
                    response(2'd0, GRANT_S, 20'h000d1, way_agent[9],
                             image(way_exclusive[9] ? 2'd2 : 2'd1, 1'b0, 3'd1, pointers(way_agent[9], 0, 0, 0), 4'd9)));
    for (int w = 0; w < 10; w++) begin
      send(request(RD_SHARED, line(way_tag[w], 8'd11), way_agent[w], 20'h000e0 + 20'(w)), 2'd0, 1'b0);
      while (rsp_log.size() == 0) @(posedge core_clk);
      void'(rsp_log.pop_front());
      void'(rsp_cycle.pop_front());
    end
    send({CFG, 3'd3, 57'd0}, 2'd1, 1'b0);
    expect_response("an inject into way 12 changes no way", response(2'd1, DONE, 20'h00000, 6'd0, {16'd2, 16'd2, 2'd0}));

    // retry reservation: a write behind a busy line
    line_r = line(24'h0b0001, 8'd20);
    for (int r = 0; r < 4; r++) begin
      send(request(RD_SHARED, line_r, 6'(40 + r), 20'h00400 + 20'(r)), 2'd0, 1'b1);
      drain_response();
    end
    send(request(RD_SHARED, line_r, 6'd44, 20'h00404), 2'd1, 1'b1);
    expect_rcl("overflow of the reserved line",
               {1'b0, 5'd0, line_r, 6'd41, 6'd44, 20'h00404, 2'd1});
    check("no reservation before the write", !u_dut.reservation_held);
    send(request(RD_EXCL, line_r, 6'd50, 20'h00405), 2'd2, 1'b1);
    expect_response("write behind a busy line retries with reason 0",
                    response(2'd2, RETRY, 20'h00405, 6'd50, 34'd0));
    check("the retried write takes the reservation",
          u_dut.reservation_held && u_dut.reserved_line == line_r[33:2] && u_dut.reserved_requester == 6'd50);
    deferred_read = request(RD_SHARED, line_r, 6'd45, 20'h00406);
    send(deferred_read, 2'd3, 1'b1);
    expect_def("a read of the busy reserved line is still deferred", {1'b1, 1'b0, 5'd0, deferred_read, 2'd3});
    send_cpl({2'd2, 5'd0, line_r[33:2], 6'd41, 6'd44, 20'h00404, 2'd1});
    expect_response("completion on the reserved line is not held back",
                    response(2'd1, GRANT_R, 20'h00404, 6'd44,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd40, 6'd44, 6'd42, 6'd43), 4'd0)));
    expect_def("completion done on the reserved line", {1'b0, 1'b1, 5'd0, 66'd0});
    check("the completion leaves the reservation held", u_dut.reservation_held);
    plru_before = u_dut.u_plru.bits[20];
    send_cpl({2'd0, 4'd0, 1'b1, deferred_read, 2'd3});
    expect_response("replay that would overflow the reserved line retries with reason 0",
                    response(2'd3, RETRY, 20'h00406, 6'd45, 34'd0));
    send(request(RD_SHARED, line_r, 6'd46, 20'h00407), 2'd0, 1'b1);
    expect_response("new read that would overflow the reserved line retries with reason 0",
                    response(2'd0, RETRY, 20'h00407, 6'd46, 34'd0));
    check("guarded retries start no recall and take no index", rcl_log.size() == 0 && u_dut.index_in_use == '0);
    check("guarded retries leave the tree bits", u_dut.u_plru.bits[20] == plru_before);
    send(request(RD_SHARED, line_r, 6'd42, 20'h00408), 2'd0, 1'b1);
    expect_response("read by a sharer of the reserved line proceeds",
                    response(2'd0, GRANT_S, 20'h00408, 6'd42,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd40, 6'd44, 6'd42, 6'd43), 4'd0)));
    send(request(RD_EXCL, line_r, 6'd50, 20'h00409), 2'd2, 1'b1);
    expect_response("resent write is granted",
                    response(2'd2, GRANT_E, 20'h00409, 6'd50,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd40, 6'd44, 6'd42, 6'd43), 4'd0)));
    check("the granted write releases the reservation", !u_dut.reservation_held);
    send(request(RD_SHARED, line_r, 6'd45, 20'h0040a), 2'd3, 1'b1);
    expect_response("resent read after the write",
                    response(2'd3, GRANT_S, 20'h0040a, 6'd45, image(2'd2, 1'b0, 3'd1, pointers(6'd50, 0, 0, 0), 4'd0)));

    // retry reservation: the way that an eviction frees
    for (int w = 0; w < 10; w++) begin
      send(request(RD_EXCL, line(24'h0c0000 + 24'(w), 8'd21), 6'd30, 20'h00500 + 20'(w)), 2'd1, 1'b0);
      drain_response();
    end
    line_x = line(24'h0c0100, 8'd21);
    line_y = line(24'h0c0101, 8'd21);
    line_z = line(24'h0c0102, 8'd21);
    send(request(RD_SHARED, line_x, 6'd33, 20'h00510), 2'd1, 1'b0);
    expect_response("miss in a full set starts an eviction", response(2'd1, RETRY, 20'h00510, 6'd33, 34'd3));
    next_rcl(descriptor);
    evicted_way = int'(descriptor[67:44]) - int'(24'h0c0000);
    check("eviction descriptor of a way of the set",
          descriptor[73] == 1'b1 && descriptor[35:34] == SLICE && descriptor[43:36] == 8'd21 && evicted_way < 10);
    check("the miss takes the reservation",
          u_dut.reservation_held && u_dut.reserved_line == line_x[33:2] && u_dut.reserved_requester == 6'd33);
    send_cpl({2'd3, descriptor[72:68], descriptor[67:36], 34'd0});
    expect_silence("eviction completion in the reserved set answers nobody", 12);
    plru_before = u_dut.u_plru.bits[21];
    send(request(RD_SHARED, line_y, 6'd34, 20'h00511), 2'd2, 1'b0);
    expect_response("another requester's miss in the reserved set retries with reason 3",
                    response(2'd2, RETRY, 20'h00511, 6'd34, 34'd3));
    send(request(RD_EXCL, line_z, 6'd33, 20'h00512), 2'd2, 1'b0);
    expect_response("the reserved requester's miss on another line retries with reason 3",
                    response(2'd2, RETRY, 20'h00512, 6'd33, 34'd3));
    check("guarded misses allocate nothing and leave the tree bits",
          rcl_log.size() == 0 && u_dut.u_plru.bits[21] == plru_before && u_dut.index_in_use == '0);
    send(request(RD_SHARED, line(24'h0c0000 + 24'((evicted_way + 1) % 10), 8'd21), 6'd35, 20'h00513), 2'd2, 1'b0);
    expect_response("a hit in the reserved set proceeds",
                    response(2'd2, GRANT_S, 20'h00513, 6'd35,
                             image(2'd2, 1'b0, 3'd1, pointers(6'd30, 0, 0, 0), 4'((evicted_way + 1) % 10))));
    send(request(RD_SHARED, line(24'h0c0000, 8'd22), 6'd34, 20'h00514), 2'd2, 1'b0);
    expect_response("a miss in another set proceeds",
                    response(2'd2, GRANT_S, 20'h00514, 6'd34, image(2'd0, 1'b0, 3'd0, 24'd0, 4'd0)));
    send(request(RD_SHARED, line_x, 6'd33, 20'h00515), 2'd1, 1'b0);
    expect_response("resent miss takes the freed way",
                    response(2'd1, GRANT_S, 20'h00515, 6'd33, image(2'd0, 1'b0, 3'd0, 24'd0, 4'(evicted_way))));
    check("the granted miss releases the reservation", !u_dut.reservation_held);
    send(request(RD_SHARED, line_y, 6'd34, 20'h00516), 2'd2, 1'b0);
    expect_response("the other miss now starts its own eviction", response(2'd2, RETRY, 20'h00516, 6'd34, 34'd3));
    next_rcl(descriptor);
    check("and takes the reservation", u_dut.reservation_held && u_dut.reserved_requester == 6'd34);
    send_cpl({2'd3, descriptor[72:68], descriptor[67:36], 34'd0});
    expect_silence("second eviction completion", 12);
    send(request(RD_SHARED, line_y, 6'd34, 20'h00517), 2'd2, 1'b0);
    while (rsp_log.size() == 0) @(posedge core_clk);
    check("the other miss is granted on its resend", rsp_log[0][63:60] == GRANT_S && !u_dut.reservation_held);
    drain_response();

    // retry reservation: expiry when the writer never resends
    line_s = line(24'h0d0001, 8'd23);
    for (int r = 0; r < 4; r++) begin
      send(request(RD_SHARED, line_s, 6'(40 + r), 20'h00600 + 20'(r)), 2'd0, 1'b1);
      drain_response();
    end
    send(request(RD_SHARED, line_s, 6'd44, 20'h00604), 2'd1, 1'b1);
    next_rcl(descriptor);
    send(request(RD_EXCL, line_s, 6'd51, 20'h00605), 2'd2, 1'b1);
    while (!u_dut.reservation_held) @(posedge core_clk);
    taken_cycle = cycle;
    expect_response("write that never resends retries", response(2'd2, RETRY, 20'h00605, 6'd51, 34'd0));
    send_cpl({2'd2, descriptor[72:68], line_s[33:2], 6'd41, 6'd44, 20'h00604, 2'd1});
    drain_response();
    repeat (3900) @(posedge core_clk);
    send(request(RD_SHARED, line_s, 6'd46, 20'h00606), 2'd0, 1'b1);
    expect_response("read near the end of the reservation retries",
                    response(2'd0, RETRY, 20'h00606, 6'd46, 34'd0));
    while (u_dut.reservation_held) @(posedge core_clk);
    held_cycles = cycle - taken_cycle;
    $display("reservation held for %0d cycles", held_cycles);
    check("the reservation expires 4096 cycles after it was taken", held_cycles == 4096);
    send(request(RD_SHARED, line_s, 6'd46, 20'h00607), 2'd0, 1'b1);
    next_rcl(descriptor);
    check("after expiry the read starts its recall",
          descriptor[73] == 1'b0 && descriptor[67:34] == line_s && descriptor[27:22] == 6'd46);
    send_cpl({2'd2, descriptor[72:68], line_s[33:2], descriptor[33:28], 6'd46, 20'h00607, 2'd0});
    expect_response("completion after expiry",
                    response(2'd0, GRANT_R, 20'h00607, 6'd46,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd40, 6'd44, 6'd46, 6'd43), 4'd0)));

    // recall indices and deferred places run out
    for (int i = 0; i < 33; i++) begin
      line_limit[i] = line(24'h0a0000 + 24'(i), 8'(100 + i));
      for (int r = 1; r <= 4; r++) begin
        send(request(RD_SHARED, line_limit[i], 6'(r), 20'h00100 + 20'(r)), 2'd0, 1'b1);
        while (rsp_log.size() == 0) @(posedge core_clk);
        void'(rsp_log.pop_front());
        void'(rsp_cycle.pop_front());
      end
      send(request(RD_SHARED, line_limit[i], 6'd5, 20'h00200 + 20'(i)), 2'd1, 1'b1);
      if (i < 32) begin
        expect_rcl($sformatf("overflow %0d takes index %0d", i, i),
                   {1'b0, 5'(i), line_limit[i], 6'd2, 6'd5, 20'h00200 + 20'(i), 2'd1});
      end
    end
    expect_response("overflow with every index in use retries",
                    response(2'd1, RETRY, 20'h00220, 6'd5, 34'd1));
    for (int i = 0; i < 17; i++) begin
      send(request(RD_SHARED, line_limit[i], 6'd6, 20'h00300 + 20'(i)), 2'd2, 1'b1);
      if (i < 16) begin
        expect_def($sformatf("deferral %0d", i),
                   {1'b1, 1'b0, 5'(i), request(RD_SHARED, line_limit[i], 6'd6, 20'h00300 + 20'(i)), 2'd2});
      end
    end
    expect_response("read of a busy line with every place in use retries",
                    response(2'd2, RETRY, 20'h00310, 6'd6, 34'd2));
    send_cpl({2'd2, 5'd0, line_limit[0][33:2], 6'd2, 6'd5, 20'h00200, 2'd1});
    expect_response("completion with every index in use",
                    response(2'd1, GRANT_R, 20'h00200, 6'd5,
                             image(2'd1, 1'b0, 3'd4, pointers(6'd1, 6'd5, 6'd3, 6'd4), 4'd0)));
    expect_def("done of the completed index", {1'b0, 1'b1, 5'd0, 66'd0});
    send_cpl({2'd0, 4'd0, 1'b1, request(RD_SHARED, line_limit[0], 6'd6, 20'h00300), 2'd2});
    expect_rcl("replay takes the freed index",
               {1'b0, 5'd0, line_limit[0], 6'd3, 6'd6, 20'h00300, 2'd2});

    repeat (20) @(posedge core_clk);
    check("no stray messages at the end", rsp_log.size() == 0 && rcl_log.size() == 0 && def_log.size() == 0);
    if (errors != 0) begin
      $fatal(1, "dir_slice smoke test: %0d failures", errors);
    end
    $display("dir_slice smoke test passed");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "dir_slice smoke test: timeout");
  end

endmodule
