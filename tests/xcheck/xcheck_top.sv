// Unknown-value check of dir_top after both resets
`timescale 1ns / 1ps

module xcheck_top;

  // 16 cycles of the slower clock, with a little margin
  localparam real RESET_NS = 20.0;
  localparam int IDLE_CYCLES = 350;
  localparam int TAIL_CYCLES = 300;
  localparam int WAIT_LIMIT = 400;
  localparam logic [3:0] RD_SHARED = 4'd0;
  localparam logic [3:0] RD_EXCL   = 4'd1;
  localparam logic [3:0] EVICT     = 4'd2;
  localparam logic [3:0] CFG       = 4'd15;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;

  logic [3:0]       ha_req_valid = '0;
  logic [3:0][63:0] ha_req_data = '0;
  logic [3:0]       ha_req_ready;
  logic [3:0]       ha_rsp_valid;
  logic [3:0][63:0] ha_rsp_data;
  logic [3:0]       ha_rsp_ready = '1;

  logic        lk_rcl_valid;
  logic [63:0] lk_rcl_data;
  logic        lk_rcl_credit = 1'b0;
  logic        lk_ack_valid = 1'b0;
  logic [31:0] lk_ack_data = '0;
  logic        lk_ack_credit;
  logic        lk_active;
  logic [19:0] scan_out;

  // 900 MHz and 1 GHz
  always #0.5555 core_clk = ~core_clk;
  always #0.5 link_clk = ~link_clk;

  dir_top u_dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .ha_req0_valid (ha_req_valid[0]),
    .ha_req0_data  (ha_req_data[0]),
    .ha_req0_ready (ha_req_ready[0]),
    .ha_req1_valid (ha_req_valid[1]),
    .ha_req1_data  (ha_req_data[1]),
    .ha_req1_ready (ha_req_ready[1]),
    .ha_req2_valid (ha_req_valid[2]),
    .ha_req2_data  (ha_req_data[2]),
    .ha_req2_ready (ha_req_ready[2]),
    .ha_req3_valid (ha_req_valid[3]),
    .ha_req3_data  (ha_req_data[3]),
    .ha_req3_ready (ha_req_ready[3]),
    .ha_rsp0_valid (ha_rsp_valid[0]),
    .ha_rsp0_data  (ha_rsp_data[0]),
    .ha_rsp0_ready (ha_rsp_ready[0]),
    .ha_rsp1_valid (ha_rsp_valid[1]),
    .ha_rsp1_data  (ha_rsp_data[1]),
    .ha_rsp1_ready (ha_rsp_ready[1]),
    .ha_rsp2_valid (ha_rsp_valid[2]),
    .ha_rsp2_data  (ha_rsp_data[2]),
    .ha_rsp2_ready (ha_rsp_ready[2]),
    .ha_rsp3_valid (ha_rsp_valid[3]),
    .ha_rsp3_data  (ha_rsp_data[3]),
    .ha_rsp3_ready (ha_rsp_ready[3]),
    .lk_rcl_valid  (lk_rcl_valid),
    .lk_rcl_data   (lk_rcl_data),
    .lk_rcl_credit (lk_rcl_credit),
    .lk_ack_valid  (lk_ack_valid),
    .lk_ack_data   (lk_ack_data),
    .lk_ack_credit (lk_ack_credit),
    .lk_active     (lk_active),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Checks after reset
  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // away from every flop update of that domain.
  logic checking = 1'b0;
  int   core_cycle = 0;
  int   link_cycle = 0;
  int   errors = 0;
  int   seen_high [string];
  int   responses = 0;
  int   recalls = 0;
  int   ack_credits = 0;

  task automatic known(input string name, input int cycle, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("cycle %0d: %s is %b after reset", cycle, name, value);
      end
    end else if (value) begin
      seen_high[name] = 1;
    end
  endtask

  task automatic known_data(input string name, input int cycle, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("cycle %0d: %s holds unknown bits while its valid is high: %h", cycle, name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      for (int port = 0; port < 4; port++) begin
        known($sformatf("ha_req%0d_ready", port), core_cycle, ha_req_ready[port]);
        known($sformatf("ha_rsp%0d_valid", port), core_cycle, ha_rsp_valid[port]);
        if (ha_rsp_valid[port] === 1'b1) begin
          responses += ha_rsp_ready[port];
          known_data($sformatf("ha_rsp%0d_data", port), core_cycle, ha_rsp_data[port]);
        end
      end
    end
  end

  always @(negedge link_clk) begin
    if (checking) begin
      link_cycle++;
      known("lk_rcl_valid", link_cycle, lk_rcl_valid);
      known("lk_ack_credit", link_cycle, lk_ack_credit);
      known("lk_active", link_cycle, lk_active);
      if (lk_rcl_valid === 1'b1) begin
        recalls++;
        known_data("lk_rcl_data", link_cycle, lk_rcl_data);
      end
      ack_credits += (lk_ack_credit === 1'b1);
    end
  end

  // Link layer
  // Every recall message is acknowledged for its one recipient in slot 0,
  // sent only while the bench holds an acknowledgment credit.
  logic [15:0] acks[$];
  int          credits_held = 0;

  always @(posedge link_clk) begin
    if (lk_active === 1'b1 && lk_ack_credit === 1'b1) begin
      credits_held++;
    end
    if (lk_rcl_valid === 1'b1) begin
      acks.push_back({1'b1, lk_rcl_data[16], lk_rcl_data[23:17], 7'd1});
    end
    lk_ack_valid <= 1'b0;
    if (lk_active === 1'b1 && credits_held > 0 && acks.size() > 0) begin
      lk_ack_valid <= 1'b1;
      lk_ack_data <= {16'd0, acks.pop_front()};
      credits_held--;
    end
  end

  // Home agent
  function automatic logic [63:0] request(input logic [3:0] opcode, input logic [23:0] tag_bits,
                                          input logic [7:0] set, input logic [1:0] slice,
                                          input logic [5:0] requester, input logic [19:0] tag);
    return {opcode, tag_bits, set, slice, requester, tag};
  endfunction

  function automatic logic [63:0] region(input logic [2:0] operation, input logic [21:0] bound,
                                         input logic [1:0] slice, input logic [19:0] tag);
    return {CFG, operation, 3'd0, 1'b1, 1'b1, bound, 2'd0, slice, 6'd0, tag};
  endfunction

  task automatic send(input int port, input logic [63:0] word);
    int waited;
    waited = 0;
    ha_req_valid[port] <= 1'b1;
    ha_req_data[port] <= word;
    @(posedge core_clk);
    while (ha_req_ready[port] !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("ha_req%0d_ready stayed low for %0d cycles", port, WAIT_LIMIT);
        errors++;
        break;
      end
      @(posedge core_clk);
    end
    ha_req_valid[port] <= 1'b0;
  endtask

  initial begin
    // The design's assertions are held off while the synchronized resets
    // are still unknown, because an unknown disable condition does not
    // disable them. They are on again from the release onward.
    $assertoff(0, u_dut);

    // both resets for the minimum length, clocks running
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    $asserton(0, u_dut);
    checking = 1'b1;

    // idle through the initialization sweep and the first credit pulses
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // return a few recall credits
    @(posedge link_clk);
    lk_rcl_credit <= 1'b1;
    repeat (4) @(posedge link_clk);
    lk_rcl_credit <= 1'b0;

    // plain requests to every slice from every port
    fork
      begin
        send(0, request(RD_SHARED, 24'h000011, 8'd3, 2'd0, 6'd1, 20'h00001));
        send(0, request(RD_EXCL, 24'h000012, 8'd4, 2'd1, 6'd2, 20'h00002));
      end
      begin
        send(1, request(RD_EXCL, 24'h000013, 8'd5, 2'd2, 6'd3, 20'h00003));
        send(1, request(4'd6, 24'h000013, 8'd5, 2'd3, 6'd3, 20'h00004));
      end
      begin
        ha_rsp_ready[2] <= 1'b0;
        send(2, request(RD_SHARED, 24'h000014, 8'd6, 2'd3, 6'd4, 20'h00005));
        repeat (12) @(posedge core_clk);
        ha_rsp_ready[2] <= 1'b1;
      end
      begin
        send(3, request(EVICT, 24'h000011, 8'd3, 2'd0, 6'd1, 20'h00006));
        send(3, {CFG, 3'd3, 57'd0} | {36'd0, 2'd1, 26'd7});
      end
    join

    // every address in a recall region
    send(0, region(3'd0, 22'h000000, 2'd2, 20'h00010));
    send(0, region(3'd1, 22'h3fffff, 2'd2, 20'h00011));
    repeat (10) @(posedge core_clk);

    // five sharers of one line in slice 2, so the fifth overflows into a
    // recall, and a sixth that meets the busy line and is deferred
    for (int agent = 0; agent < 5; agent++) begin
      send(agent % 4, request(RD_SHARED, 24'h000020, 8'd9, 2'd2, 6'(10 + agent), 20'(32 + agent)));
      repeat (4) @(posedge core_clk);
    end
    send(1, request(RD_SHARED, 24'h000020, 8'd9, 2'd2, 6'd30, 20'h00040));

    repeat (TAIL_CYCLES) @(posedge core_clk);

    // every control output must have moved
    for (int port = 0; port < 4; port++) begin
      check_moved($sformatf("ha_req%0d_ready", port));
      check_moved($sformatf("ha_rsp%0d_valid", port));
    end
    check_moved("lk_rcl_valid");
    check_moved("lk_ack_credit");
    check_moved("lk_active");

    if (errors == 0) begin
      $display("xcheck_top: PASS, %0d core and %0d link cycles checked after reset, %0d responses, %0d recall messages, %0d acknowledgment credits",
               core_cycle, link_cycle, responses, recalls, ack_credits);
    end else begin
      $error("xcheck_top: FAIL, %0d unknown samples or stalls", errors);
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
    $error("xcheck_top: time-out");
    $finish;
  end

endmodule
