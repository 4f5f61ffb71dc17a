// Unknown-value check of dir_slice after reset, for the RTL and the placed netlist
`timescale 1ns / 1ps

module xcheck_slice;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 320;
  localparam int TAIL_CYCLES = 300;
  localparam int WAIT_LIMIT = 200;
  localparam logic [3:0] RD_SHARED = 4'd0;
  localparam logic [3:0] RD_EXCL   = 4'd1;
  localparam logic [3:0] EVICT     = 4'd2;
  localparam logic [3:0] CFG       = 4'd15;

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
  logic        def_ready = 1'b1;
  logic        cpl_valid = 1'b0;
  logic [72:0] cpl_data = '0;
  logic        cpl_ready;
  logic [3:0]  scan_out;

  // 900 MHz
  always #0.5555 core_clk = ~core_clk;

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
    .def_ready  (def_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready)
  );

  // Checks after reset
  // Outputs are sampled at the falling edge, half a cycle away from every
  // flop update, so that the cell models' zero-delay updates cannot race.
  logic checking = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   seen_high [string];
  int   responses = 0;
  int   recalls = 0;
  int   deferrals = 0;

  task automatic known(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("cycle %0d: %s is %b after reset", cycle, name, value);
      end
    end else if (value) begin
      seen_high[name] = 1;
    end
  endtask

  task automatic known_data(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("cycle %0d: %s holds unknown bits while its valid is high: %h", cycle, name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      known("req_ready", req_ready);
      known("rsp_valid", rsp_valid);
      known("rcl_valid", rcl_valid);
      known("def_valid", def_valid);
      known("cpl_ready", cpl_ready);
      if (rsp_valid === 1'b1) begin
        responses += rsp_ready;
        known_data("rsp_data", {64'd0, rsp_data});
        known_data("rsp_port", {126'd0, rsp_port});
      end
      if (rcl_valid === 1'b1) begin
        recalls += rcl_ready;
        known_data("rcl_data", {54'd0, rcl_data});
      end
      if (def_valid === 1'b1) begin
        deferrals += def_ready;
        known_data("def_data", {56'd0, def_data});
      end
    end
  end

  // Recall descriptors that the engine would complete
  logic [73:0] descriptors[$];

  always @(posedge core_clk) begin
    if (rcl_valid === 1'b1 && rcl_ready) begin
      descriptors.push_back(rcl_data);
    end
  end

  // Stimulus
  function automatic logic [63:0] request(input logic [3:0] opcode, input logic [23:0] tag_bits,
                                          input logic [7:0] set, input logic [5:0] requester,
                                          input logic [19:0] tag);
    return {opcode, tag_bits, set, 2'd1, requester, tag};
  endfunction

  task automatic send(input logic [63:0] word, input logic [1:0] port, input logic policy);
    int waited;
    waited = 0;
    req_valid <= 1'b1;
    req_data <= word;
    req_port <= port;
    req_policy <= policy;
    @(posedge core_clk);
    while (req_ready !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("req_ready stayed low for %0d cycles", WAIT_LIMIT);
        errors++;
        break;
      end
      @(posedge core_clk);
    end
    req_valid <= 1'b0;
  endtask

  task automatic complete(input logic [73:0] descriptor);
    int waited;
    waited = 0;
    cpl_valid <= 1'b1;
    cpl_data <= {2'd2, descriptor[72:68], descriptor[67:36], descriptor[33:0]};
    @(posedge core_clk);
    while (cpl_ready !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("cpl_ready stayed low for %0d cycles", WAIT_LIMIT);
        errors++;
        break;
      end
      @(posedge core_clk);
    end
    cpl_valid <= 1'b0;
  endtask

  initial begin
    // The design's assertions are held off while its reset register is
    // still unknown, and on again from the release onward.
    $assertoff(0, u_dut);

    // reset with the clock running
    repeat (RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;
    $asserton(0, u_dut);
    @(posedge core_clk);
    checking = 1'b1;

    // idle through the initialization sweep
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // plain requests, with a stalled response port for a while
    send(request(RD_SHARED, 24'h000011, 8'd3, 6'd1, 20'h00001), 2'd0, 1'b0);
    send(request(RD_EXCL, 24'h000012, 8'd4, 6'd2, 20'h00002), 2'd1, 1'b0);
    rsp_ready <= 1'b0;
    send(request(RD_SHARED, 24'h000012, 8'd4, 6'd3, 20'h00003), 2'd2, 1'b0);
    send(request(EVICT, 24'h000011, 8'd3, 6'd1, 20'h00004), 2'd3, 1'b0);
    repeat (12) @(posedge core_clk);
    rsp_ready <= 1'b1;
    send(request(4'd7, 24'h000013, 8'd5, 6'd4, 20'h00005), 2'd0, 1'b0);
    send({CFG, 3'd3, 57'd0} | 64'h0000_0000_0400_0006, 2'd1, 1'b0);

    // five sharers of one line in a recall region, so the fifth overflows,
    // and a sixth that meets the busy line and is deferred
    for (int agent = 0; agent < 5; agent++) begin
      send(request(RD_SHARED, 24'h000020, 8'd9, 6'(10 + agent), 20'(16 + agent)), 2'(agent), 1'b1);
    end
    repeat (20) @(posedge core_clk);
    send(request(RD_SHARED, 24'h000020, 8'd9, 6'd30, 20'h00030), 2'd2, 1'b1);
    repeat (20) @(posedge core_clk);

    // the engine's completion, and a replay of the deferred read
    if (descriptors.size() == 0) begin
      $error("no recall descriptor came out of the overflow");
      errors++;
    end else begin
      complete(descriptors.pop_front());
    end
    repeat (20) @(posedge core_clk);
    cpl_valid <= 1'b1;
    cpl_data <= {2'd0, 5'd0, request(RD_SHARED, 24'h000020, 8'd9, 6'd30, 20'h00030), 2'd2};
    @(posedge core_clk);
    while (cpl_ready !== 1'b1) @(posedge core_clk);
    cpl_valid <= 1'b0;

    repeat (TAIL_CYCLES) @(posedge core_clk);

    // every control output must have moved
    check_moved("req_ready");
    check_moved("rsp_valid");
    check_moved("rcl_valid");
    check_moved("def_valid");
    check_moved("cpl_ready");

    if (errors == 0) begin
      $display("xcheck_slice: PASS, %0d cycles checked after reset, %0d responses, %0d descriptors, %0d deferred or done",
               cycle, responses, recalls, deferrals);
    end else begin
      $error("xcheck_slice: FAIL, %0d unknown samples or stalls", errors);
    end
    $finish;
  end

  task automatic check_moved(input string name);
    if (!seen_high.exists(name)) begin
      $error("%s was never high, so the stimulus did not exercise it", name);
      errors++;
    end
  endtask

  // Watchdog
  initial begin
    #5000;
    $error("xcheck_slice: time-out");
    $finish;
  end

endmodule
