// Directed and random bench of the ingress, the region table and both
// crossbars, with four simple slice models

`timescale 1ps/1ps

module tb_ingress;

  localparam int Period = 1111;
  localparam int InitCycles = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(Period / 2) clk = !clk;

  // Design under test
  logic [3:0]       ha_req_valid;
  logic [3:0][63:0] ha_req_data;
  logic [3:0]       ha_req_ready;
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_policy;
  logic [3:0]       head_pop;
  logic [3:0]       req_valid;
  logic [3:0][63:0] req_data;
  logic [3:0][1:0]  req_port;
  logic [3:0]       req_policy;
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_data;
  logic [3:0][1:0]  rsp_port;
  logic [3:0]       rsp_ready;
  logic [3:0]       ha_rsp_valid;
  logic [3:0][63:0] ha_rsp_data;
  logic [3:0]       ha_rsp_ready;

  dir_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ha_req_valid (ha_req_valid),
    .ha_req_data  (ha_req_data),
    .ha_req_ready (ha_req_ready),
    .slice_ready  (req_ready),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_policy  (head_policy),
    .head_pop     (head_pop)
  );

  req_crossbar u_req_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_policy (head_policy),
    .head_pop    (head_pop),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_port    (req_port),
    .req_policy  (req_policy),
    .req_ready   (req_ready)
  );

  rsp_crossbar u_rsp_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_port     (rsp_port),
    .rsp_ready    (rsp_ready),
    .ha_rsp_valid (ha_rsp_valid),
    .ha_rsp_data  (ha_rsp_data),
    .ha_rsp_ready (ha_rsp_ready)
  );

  // Scoreboard
  int errors = 0;
  int checks = 0;
  longint unsigned cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic pass_check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference region table, updated at the edge that accepts a write
  logic [7:0][21:0] model_base;
  logic [7:0][21:0] model_limit;
  logic [7:0]       model_policy;
  logic [7:0]       model_enable;

  function automatic bit model_lookup(input logic [63:0] request);
    logic [21:0] page;
    page = request[59:38];
    for (int region = 0; region < 8; region++) begin
      if (model_enable[region] && page >= model_base[region] && page <= model_limit[region]) begin
        return model_policy[region];
      end
    end
    return 1'b0;
  endfunction

  typedef struct {
    logic [63:0]     data;
    bit              policy;
    longint unsigned accepted;
  } expected_t;

  expected_t expected[4][$];
  int accepted_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_base <= '0;
      model_limit <= '0;
      model_policy <= '0;
      model_enable <= '0;
    end
    else begin
      for (int port = 0; port < 4; port++) begin
        if (ha_req_valid[port] && ha_req_ready[port]) begin
          expected_t item;
          item.data = ha_req_data[port];
          item.policy = model_lookup(ha_req_data[port]);
          item.accepted = cycle;
          expected[port].push_back(item);
          accepted_count++;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (ha_req_valid[port] && ha_req_ready[port] && ha_req_data[port][63:60] == 4'd15) begin
          if (ha_req_data[port][59:57] == 3'd0) begin
            model_base[ha_req_data[port][56:54]] <= ha_req_data[port][51:30];
            model_policy[ha_req_data[port][56:54]] <= ha_req_data[port][53];
            model_enable[ha_req_data[port][56:54]] <= ha_req_data[port][52];
          end
          if (ha_req_data[port][59:57] == 3'd1) begin
            model_limit[ha_req_data[port][56:54]] <= ha_req_data[port][51:30];
          end
        end
      end
    end
  end

  // Ready stays low until every slice model is ready
  bit [3:0] slice_up = '0;
  bit       slices_initialized;

  assign slices_initialized = &slice_up;

  always @(posedge clk) begin
    if (rst_n && !slices_initialized) begin
      pass_check(ha_req_ready == 4'b0000, "ha_req_ready high before the slices finished initialization");
    end
  end

  // Slice models: one request every two cycles at most, random stalls
  int              stall_percent = 20;
  logic [63:0]     slice_response[4][$];
  longint unsigned response_sequence[4][4];
  longint unsigned take_latency_worst = 0;
  int              policy_seen[longint unsigned];

  always @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst_n && req_valid[slice] && req_ready[slice]) begin
        int port;
        expected_t item;
        port = int'(req_port[slice]);
        pass_check(req_data[slice][27:26] == 2'(slice), $sformatf("slice %0d got a request for slice %0d", slice, req_data[slice][27:26]));
        if (expected[port].size() == 0) begin
          fail($sformatf("slice %0d got an unexpected request from port %0d", slice, port));
        end
        else begin
          item = expected[port].pop_front();
          pass_check(item.data == req_data[slice], $sformatf("port %0d request %h reached slice %0d where %h was due", port, req_data[slice], slice, item.data));
          if (req_data[slice][63:60] != 4'd15) begin
            pass_check(item.policy == req_policy[slice], $sformatf("port %0d request %h has policy %0d, %0d due", port, req_data[slice], req_policy[slice], item.policy));
          end
          if (cycle - item.accepted > take_latency_worst) begin
            take_latency_worst = cycle - item.accepted;
          end
          policy_seen[longint'(req_data[slice][19:0])] = int'(req_policy[slice]);
        end
        slice_response[slice].push_back({8'(slice), 8'(port), 48'(response_sequence[slice][port])});
        response_sequence[slice][port]++;
      end
    end
  end

  logic [3:0] req_taken_by_slice;

  always @(posedge clk) begin
    req_taken_by_slice <= req_valid & req_ready;
  end

  always @(negedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n || !slice_up[slice] || req_taken_by_slice[slice]) begin
        req_ready[slice] <= 1'b0;
      end
      else begin
        req_ready[slice] <= ($urandom_range(99) >= stall_percent);
      end
    end
  end

  // Slice responses, held until taken
  logic [3:0] rsp_taken;

  always @(posedge clk) begin
    rsp_taken <= rsp_valid & rsp_ready;
  end

  always @(negedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        rsp_valid[slice] <= 1'b0;
        slice_response[slice].delete();
      end
      else begin
        if (rsp_taken[slice]) begin
          void'(slice_response[slice].pop_front());
        end
        if (slice_response[slice].size() > 0 && $urandom_range(99) < 80) begin
          rsp_valid[slice] <= 1'b1;
          rsp_data[slice] <= slice_response[slice][0];
          rsp_port[slice] <= 2'(slice_response[slice][0][49:48]);
        end
        else if (!rsp_valid[slice] || rsp_taken[slice]) begin
          rsp_valid[slice] <= 1'b0;
        end
      end
    end
  end

  // Home agent response side
  int              rsp_ready_percent = 70;
  longint unsigned received_sequence[4][4];
  int              responses_received = 0;

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      ha_rsp_ready[port] <= ($urandom_range(99) < rsp_ready_percent);
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rst_n && ha_rsp_valid[port] && ha_rsp_ready[port]) begin
        int slice;
        slice = int'(ha_rsp_data[port][63:56]);
        pass_check(ha_rsp_data[port][55:48] == 8'(port), $sformatf("response for port %0d left on port %0d", ha_rsp_data[port][55:48], port));
        pass_check(ha_rsp_data[port][47:0] == 48'(received_sequence[slice][port]), $sformatf("port %0d response %0d of slice %0d where %0d was due", port, ha_rsp_data[port][47:0], slice, received_sequence[slice][port]));
        received_sequence[slice][port]++;
        responses_received++;
      end
    end
  end

  // Request drivers
  bit [3:0]    driver_enable = '0;
  int          request_percent = 60;
  int          config_percent = 10;
  logic [3:0]  req_taken;
  int          next_tag = 1;
  int          rate_start_count = 0;
  bit          single_port = 1'b0;
  int          single_slice = 0;

  always @(posedge clk) begin
    req_taken <= ha_req_valid & ha_req_ready;
  end

  function automatic logic [63:0] random_request(input int tag);
    logic [63:0] request;
    logic [33:0] address;
    request = '0;
    address = {$urandom(), $urandom()};
    address[33:12] = 22'($urandom_range(63));
    if ($urandom_range(99) < config_percent) begin
      request[63:60] = 4'd15;
      request[59:57] = 3'($urandom_range(2));
      request[56:54] = 3'($urandom_range(7));
      request[53] = 1'($urandom_range(1));
      request[52] = ($urandom_range(99) < 70);
      request[51:30] = 22'($urandom_range(63));
      request[27:26] = 2'($urandom_range(3));
    end
    else begin
      request[63:60] = 4'($urandom_range(2));
      request[59:26] = address;
      request[25:20] = 6'($urandom_range(63));
    end
    request[19:0] = 20'(tag);
    return request;
  endfunction

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (driver_enable[port]) begin
        if (!ha_req_valid[port] || req_taken[port]) begin
          ha_req_valid[port] <= ($urandom_range(99) < request_percent);
          ha_req_data[port] <= random_request(next_tag);
          if (single_port) begin
            ha_req_data[port] <= read_shared(7, single_slice, next_tag);
            single_slice = (single_slice + 1) % 4;
          end
          next_tag++;
        end
      end
    end
  end

  // Directed requests
  task automatic send(input int port, input logic [63:0] request);
    ha_req_valid[port] = 1'b1;
    ha_req_data[port] = request;
  endtask

  function automatic logic [63:0] config_write(input int operation, input int region, input bit policy, input bit enable, input int value, input int tag);
    logic [63:0] request;
    request = '0;
    request[63:60] = 4'd15;
    request[59:57] = 3'(operation);
    request[56:54] = 3'(region);
    request[53] = policy;
    request[52] = enable;
    request[51:30] = 22'(value);
    request[19:0] = 20'(tag);
    return request;
  endfunction

  function automatic logic [63:0] read_shared(input int page, input int slice, input int tag);
    logic [63:0] request;
    request = '0;
    request[59:38] = 22'(page);
    request[27:26] = 2'(slice);
    request[19:0] = 20'(tag);
    return request;
  endfunction

  // Waits for the negedge after a cycle in which every port that is sending
  // was ready, so that those requests were taken at the same edge
  task automatic step;
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_ready;
    while (ha_req_ready != 4'b1111) begin
      step();
    end
  endtask

  // Holds every request until its port takes it
  task automatic idle_ports;
    for (int port = 0; port < 4; port++) begin
      if (req_taken[port]) begin
        ha_req_valid[port] = 1'b0;
      end
    end
    while (ha_req_valid != '0) begin
      step();
      for (int port = 0; port < 4; port++) begin
        if (req_taken[port]) begin
          ha_req_valid[port] = 1'b0;
        end
      end
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain;
    driver_enable = '0;
    @(negedge clk);
    for (int wait_cycle = 0; wait_cycle < 2000 && ha_req_valid != '0; wait_cycle++) begin
      for (int port = 0; port < 4; port++) begin
        if (req_taken[port]) begin
          ha_req_valid[port] = 1'b0;
        end
      end
      step();
    end
    rsp_ready_percent = 100;
    run(300);
    for (int port = 0; port < 4; port++) begin
      pass_check(expected[port].size() == 0, $sformatf("port %0d still owes %0d requests", port, expected[port].size()));
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 4; port++) begin
        pass_check(received_sequence[slice][port] == response_sequence[slice][port], $sformatf("slice %0d port %0d: %0d responses sent, %0d received", slice, port, response_sequence[slice][port], received_sequence[slice][port]));
      end
    end
  endtask

  initial begin
    ha_req_valid = '0;
    ha_req_data = '0;
    rsp_valid = '0;
    rsp_data = '0;
    rsp_port = '0;
    ha_rsp_ready = '0;

    // Reset, then the slices come up after their initialization
    run(20);
    @(negedge clk);
    rst_n = 1'b1;
    run(InitCycles);

    // The slices finish their initialization one after the other
    for (int slice = 3; slice >= 0; slice--) begin
      @(negedge clk);
      slice_up[slice] = 1'b1;
      run(3);
    end
    rsp_ready_percent = 100;
    stall_percent = 0;
    run(10);
    @(negedge clk);
    wait_ready();

    // Idle latency from acceptance to the slice
    send(1, read_shared(5, 2, 900));
    step();
    idle_ports();
    run(6);
    @(negedge clk);
    pass_check(take_latency_worst == 2, $sformatf("idle request took %0d cycles to its slice, 2 expected", take_latency_worst));

    // Region 3 is 50 to 100 with recall. The base write and a request of
    // another port in the same cycle: that request converts. A request of a
    // third port in the next cycle recalls.
    wait_ready();
    send(0, config_write(1, 3, 1'b0, 1'b0, 100, 1000));
    step();
    idle_ports();
    wait_ready();
    send(0, config_write(0, 3, 1'b1, 1'b1, 50, 1001));
    send(1, read_shared(60, 1, 1002));
    send(3, read_shared(60, 3, 1003));
    step();
    idle_ports();
    send(2, read_shared(60, 2, 1004));
    if (!req_taken[0]) begin
      fail("port 0 did not take the base write");
    end
    else begin
      send(0, read_shared(60, 0, 1005));
    end
    step();
    idle_ports();

    // Region 1 overlaps with convert: lowest-numbered region wins
    wait_ready();
    send(2, config_write(1, 1, 1'b0, 1'b0, 70, 1006));
    step();
    idle_ports();
    wait_ready();
    send(2, config_write(0, 1, 1'b0, 1'b1, 55, 1007));
    step();
    idle_ports();
    wait_ready();
    send(1, read_shared(60, 0, 1008));
    send(2, read_shared(52, 1, 1009));
    send(3, read_shared(101, 2, 1010));
    step();
    idle_ports();

    // Two writes of region 3 base in one cycle: the higher port wins
    wait_ready();
    send(0, config_write(0, 3, 1'b1, 1'b1, 10, 1011));
    send(3, config_write(0, 3, 1'b1, 1'b0, 20, 1012));
    step();
    idle_ports();
    wait_ready();
    send(1, read_shared(80, 3, 1013));
    step();
    idle_ports();
    run(20);

    pass_check(policy_seen.exists(1002) && policy_seen[1002] == 0, "same-cycle request at port 1 saw the new region");
    pass_check(policy_seen.exists(1003) && policy_seen[1003] == 0, "same-cycle request at port 3 saw the new region");
    pass_check(policy_seen.exists(1004) && policy_seen[1004] == 1, "next-cycle request at port 2 missed the new region");
    pass_check(policy_seen.exists(1005) && policy_seen[1005] == 1, "next-cycle request at port 0 missed the new region");
    pass_check(policy_seen.exists(1008) && policy_seen[1008] == 0, "region 1 did not take precedence over region 3");
    pass_check(policy_seen.exists(1009) && policy_seen[1009] == 1, "region 3 alone did not recall");
    pass_check(policy_seen.exists(1010) && policy_seen[1010] == 0, "an address outside every region did not convert");
    pass_check(policy_seen.exists(1013) && policy_seen[1013] == 0, "port 3's disabling write did not win over port 0");

    // Random traffic with configuration packets and back pressure
    stall_percent = 20;
    rsp_ready_percent = 70;
    driver_enable = '1;
    run(20000);
    drain();

    // Full rate on every port with ready slices and home agent
    stall_percent = 0;
    request_percent = 100;
    config_percent = 0;
    rsp_ready_percent = 100;
    driver_enable = '1;
    run(100);
    rate_start_count = accepted_count;
    run(4000);
    $display("full rate: %0.2f requests accepted per cycle on four ports", real'(accepted_count - rate_start_count) / 4000.0);
    drain();

    // One port alone, addresses on alternate slices
    single_port = 1'b1;
    driver_enable = 4'b0001;
    run(100);
    rate_start_count = accepted_count;
    run(2000);
    $display("one port: %0.2f requests accepted per cycle", real'(accepted_count - rate_start_count) / 2000.0);
    pass_check(accepted_count - rate_start_count >= 1300, "one port accepts fewer than two requests in three cycles");
    drain();

    $display("requests accepted %0d, responses %0d, worst cycles from acceptance to slice %0d", accepted_count, responses_received, take_latency_worst);
    $display("tb_ingress: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_ingress failed");
    end
    $finish;
  end

  initial begin
    #1000000000;
    $fatal(1, "tb_ingress timed out");
  end

endmodule
