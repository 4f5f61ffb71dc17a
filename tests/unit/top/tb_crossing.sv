// Directed bench of the link crossings: recall queue, acknowledgment FIFO,
// link credits and reset generation, on two unrelated clocks

`timescale 1ps/1ps

module tb_crossing;

  localparam int CorePeriod = 1111;
  localparam int LinkPeriod = 997;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  // Clocks with unrelated periods and a start offset
  initial begin
    #313;
    forever #(LinkPeriod / 2) link_clk = !link_clk;
  end

  always #(CorePeriod / 2) core_clk = !core_clk;

  // Design under test
  logic        core_reset_n;
  logic        core_link_reset_n;
  logic        link_reset_n;
  logic [3:0]  slice_reset_n;
  logic        rq_valid;
  logic [63:0] rq_data;
  logic        rq_ready;
  logic        lk_rcl_valid;
  logic [63:0] lk_rcl_data;
  logic        lk_rcl_credit;
  logic        lk_ack_valid;
  logic [31:0] lk_ack_data;
  logic        lk_ack_credit;
  logic        lk_active;
  logic [4:0]  read_gray_link;
  logic        ack_valid;
  logic [31:0] ack_data;
  logic        ack_ready;
  logic        link_up;

  reset_gen u_reset (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .scan_mode         (1'b0),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .link_reset_n      (link_reset_n),
    .slice_reset_n     (slice_reset_n)
  );

  recall_queue u_recall_queue (
    .core_clk          (core_clk),
    .core_link_reset_n (core_link_reset_n),
    .rq_valid          (rq_valid),
    .rq_data           (rq_data),
    .rq_ready          (rq_ready),
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_active       (lk_active),
    .lk_rcl_valid      (lk_rcl_valid),
    .lk_rcl_data       (lk_rcl_data),
    .lk_rcl_credit     (lk_rcl_credit)
  );

  ack_fifo u_ack_fifo (
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_active       (lk_active),
    .scan_en           (1'b0),
    .lk_ack_valid      (lk_ack_valid),
    .lk_ack_data       (lk_ack_data),
    .lk_rcl_credit     (lk_rcl_credit),
    .read_gray_link   (read_gray_link),
    .core_clk          (core_clk),
    .core_link_reset_n (core_link_reset_n),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .ack_ready         (ack_ready)
  );

  link_credit u_link_credit (
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .read_gray_link   (read_gray_link),
    .lk_active         (lk_active),
    .lk_ack_credit     (lk_ack_credit),
    .core_clk          (core_clk),
    .core_link_reset_n (core_link_reset_n),
    .link_up           (link_up)
  );

  // Scoreboard state
  int errors = 0;
  int checks = 0;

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

  // Test controls
  bit engine_enable = 1'b0;
  bit engine_pop_enable = 1'b1;
  bit link_ack_enable = 1'b0;
  bit link_credit_enable = 1'b1;
  int link_credit_depth = 8;
  int engine_push_percent = 70;
  int engine_pop_percent = 60;

  // Epochs count the rises of link_up and lk_active
  int core_epoch = 0;
  int link_epoch = 0;
  logic link_up_last = 1'b0;
  logic lk_active_last = 1'b0;
  logic lk_active_seen = 1'b0;
  longint unsigned epoch_start_sequence = 0;

  // Engine model: pushes recall messages, pops acknowledgments
  longint unsigned push_sequence = 0;
  int ack_epoch_seen = -1;
  longint unsigned ack_next = 0;
  longint unsigned acks_popped = 0;

  always @(posedge core_clk) begin
    if (rq_valid && rq_ready) begin
      push_sequence <= push_sequence + 1;
    end

    if (ack_valid && ack_ready) begin
      acks_popped <= acks_popped + 1;
      if (int'(ack_data[31:24]) < core_epoch) begin
        fail($sformatf("acknowledgment of epoch %0d popped in core epoch %0d", ack_data[31:24], core_epoch));
      end
      else if (int'(ack_data[31:24]) != ack_epoch_seen) begin
        pass_check(ack_data[23:0] == 24'd0, $sformatf("first acknowledgment of epoch %0d has number %0d", ack_data[31:24], ack_data[23:0]));
        ack_epoch_seen <= int'(ack_data[31:24]);
        ack_next <= longint'(ack_data[23:0]) + 1;
      end
      else begin
        pass_check(longint'(ack_data[23:0]) == ack_next, $sformatf("acknowledgment %0d where %0d was due", ack_data[23:0], ack_next));
        ack_next <= longint'(ack_data[23:0]) + 1;
      end
    end
  end

  // Engine outputs change after the edge
  always @(negedge core_clk) begin
    if (link_up && !link_up_last) begin
      core_epoch = core_epoch + 1;
      epoch_start_sequence = push_sequence;
    end
    link_up_last <= link_up;

    if (!link_up || !core_reset_n) begin
      rq_valid <= 1'b0;
    end
    else if (!rq_valid || rq_ready_seen) begin
      rq_valid <= engine_enable && ($urandom_range(99) < engine_push_percent);
      rq_data <= {8'h5a, 8'(core_epoch), 48'(push_sequence)};
    end
    ack_ready <= engine_pop_enable && ($urandom_range(99) < engine_pop_percent);
  end

  // A push took place at the last edge when valid and ready were both high
  logic rq_ready_seen;

  always @(posedge core_clk) begin
    rq_ready_seen <= rq_valid && rq_ready;
  end

  // Link layer model, sampling the block's outputs in mid-cycle
  int rcl_credits_returned = 0;
  int rcl_received = 0;
  int rcl_epoch_seen = -1;
  longint unsigned rcl_next = 0;
  int ack_credits = 0;
  longint unsigned ack_sent_this_epoch = 0;
  int return_queue[$];

  always @(negedge link_clk) begin
    int credits_now;

    lk_rcl_credit <= 1'b0;
    lk_ack_valid <= 1'b0;

    if (lk_active && !lk_active_last) begin
      link_epoch = link_epoch + 1;
      ack_sent_this_epoch = 0;
    end
    lk_active_last <= lk_active;

    // Recall messages only with a credit and while active
    if (lk_rcl_valid) begin
      pass_check(lk_active, "recall message while lk_active is low");
      pass_check(rcl_received < rcl_credits_returned, "recall message sent without a credit");
      rcl_received = rcl_received + 1;
      if (int'(lk_rcl_data[55:48]) < link_epoch || lk_rcl_data[63:56] != 8'h5a) begin
        fail($sformatf("recall message %h of an old epoch in link epoch %0d", lk_rcl_data, link_epoch));
      end
      else if (int'(lk_rcl_data[55:48]) != rcl_epoch_seen) begin
        pass_check(64'(lk_rcl_data[47:0]) == epoch_start_sequence, $sformatf("first recall message of the epoch is %0d, not %0d", lk_rcl_data[47:0], epoch_start_sequence));
        rcl_epoch_seen = int'(lk_rcl_data[55:48]);
        rcl_next = 64'(lk_rcl_data[47:0]) + 1;
      end
      else begin
        pass_check(64'(lk_rcl_data[47:0]) == rcl_next, $sformatf("recall message %0d where %0d was due", lk_rcl_data[47:0], rcl_next));
        rcl_next = 64'(lk_rcl_data[47:0]) + 1;
      end
      return_queue.push_back($urandom_range(12));
    end

    if (!lk_active) begin
      pass_check(!lk_ack_credit, "acknowledgment credit while lk_active is low");
      rcl_credits_returned = 0;
      rcl_received = 0;
      ack_credits = 0;
      return_queue.delete();
    end
    else begin
      credits_now = ack_credits + (lk_ack_credit ? 1 : 0);

      // Initial recall credits, then one back for each message consumed
      if (link_credit_enable && rcl_credits_returned < link_credit_depth) begin
        lk_rcl_credit <= 1'b1;
        rcl_credits_returned = rcl_credits_returned + 1;
      end
      else if (link_credit_enable && return_queue.size() > 0 && return_queue[0] <= 0) begin
        void'(return_queue.pop_front());
        lk_rcl_credit <= 1'b1;
        rcl_credits_returned = rcl_credits_returned + 1;
      end

      // Messages leave the link buffer after their own delay
      foreach (return_queue[entry]) begin
        return_queue[entry] = return_queue[entry] - 1;
      end

      // Acknowledgment flits with a credit
      if (link_ack_enable && credits_now > 0 && $urandom_range(99) < 60) begin
        lk_ack_valid <= 1'b1;
        lk_ack_data <= {8'(link_epoch), 24'(ack_sent_this_epoch)};
        ack_sent_this_epoch = ack_sent_this_epoch + 1;
        credits_now = credits_now - 1;
      end
      ack_credits = credits_now;
    end
  end

  // lk_active timing: rises exactly 4 link edges after the link side reset
  int since_reset_release = -1;

  always @(posedge link_clk) begin
    if (!link_reset_n) begin
      since_reset_release <= 0;
    end
    else if (since_reset_release >= 0) begin
      since_reset_release <= since_reset_release + 1;
    end
    lk_active_seen <= lk_active;
    if (lk_active && !lk_active_seen) begin
      pass_check(since_reset_release == 4, $sformatf("lk_active rose %0d link edges after the reset", since_reset_release));
    end
  end

  // First 16 credit pulses come in consecutive cycles
  int burst_position = -1;

  always @(posedge link_clk) begin
    if (lk_active && !lk_active_seen) begin
      burst_position <= 0;
    end
    else if (burst_position >= 0 && burst_position < 16) begin
      pass_check(lk_ack_credit, $sformatf("credit pulse %0d of the first 16 missing", burst_position + 1));
      burst_position <= burst_position + 1;
    end
  end

  // Credit latency: a pulse after the first 16 comes at most 8 link cycles
  // after its read, or after the previous pulse where reads queue up behind
  // the first 16, since one pulse per cycle is the most the port carries
  realtime read_times[$];
  realtime worst_latency = 0;
  realtime worst_queued_latency = 0;
  realtime last_pulse = 0;
  int pulses_seen = 0;

  always @(posedge core_clk) begin
    if (core_link_reset_n && u_ack_fifo.load) begin
      read_times.push_back($realtime);
    end
    if (!core_link_reset_n) begin
      read_times.delete();
    end
  end

  always @(posedge link_clk) begin
    realtime pulse_start;
    realtime read_time;
    realtime latency;

    pulse_start = $realtime - LinkPeriod;
    if (!lk_active) begin
      pulses_seen <= 0;
    end
    else if (lk_ack_credit) begin
      pulses_seen <= pulses_seen + 1;
      if (pulses_seen >= 16 && link_rst_n && core_rst_n) begin
        if (read_times.size() == 0) begin
          fail("acknowledgment credit without a read");
        end
        else begin
          read_time = read_times.pop_front();
          if (read_time >= last_pulse) begin
            latency = pulse_start - read_time;
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
          end
          else begin
            latency = pulse_start - last_pulse;
            if (pulse_start - read_time > worst_queued_latency) begin
              worst_queued_latency = pulse_start - read_time;
            end
          end
          pass_check(latency <= 8.0 * LinkPeriod, $sformatf("credit pulse %0.0f ps after its read", latency));
        end
      end
      last_pulse = pulse_start;
    end
  end

  // Phases
  task automatic run_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain;
    engine_enable = 1'b0;
    link_ack_enable = 1'b0;
    engine_pop_enable = 1'b1;
    engine_pop_percent = 100;
    run_core(400);
    for (int cycle = 0; cycle < 10000 && longint'(rcl_received) != (push_sequence - epoch_start_sequence); cycle++) begin
      run_core(1);
    end
  endtask

  task automatic check_drained(input string phase);
    pass_check(!ack_valid, {phase, ": acknowledgment left in the FIFO"});
    pass_check(!rq_valid, {phase, ": push still pending"});
    pass_check(longint'(rcl_received) == (push_sequence - epoch_start_sequence) || core_epoch != link_epoch, {phase, ": recall messages missing"});
    pass_check(u_link_credit.credit_gray == (read_gray_link ^ 5'b11000), {phase, ": acknowledgment credits not all returned"});
    $display("%s: epoch %0d, %0d pushed and %0d received, %0d acknowledgments popped", phase, core_epoch, (push_sequence - epoch_start_sequence), rcl_received, acks_popped);
  endtask

  initial begin
    lk_rcl_credit = 1'b0;
    lk_ack_valid = 1'b0;
    lk_ack_data = '0;
    rq_valid = 1'b0;
    rq_data = '0;
    ack_ready = 1'b0;

    // Both resets, 30 ns
    #30000;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    pass_check(!lk_active, "lk_active high during reset");
    wait (link_up);

    // Traffic both ways
    engine_enable = 1'b1;
    link_ack_enable = 1'b1;
    run_core(3000);
    drain();
    check_drained("traffic");

    // Link reset alone in mid-traffic, at the minimum length
    engine_enable = 1'b1;
    link_ack_enable = 1'b1;
    engine_pop_percent = 30;
    run_core(500);
    link_rst_n = 1'b0;
    #17800;
    link_rst_n = 1'b1;
    pass_check(!lk_active, "lk_active high after a link reset");
    engine_pop_percent = 60;
    wait (link_up);
    run_core(2000);
    drain();
    check_drained("link reset");

    // Core reset alone in mid-traffic
    engine_enable = 1'b1;
    link_ack_enable = 1'b1;
    run_core(700);
    core_rst_n = 1'b0;
    #17800;
    core_rst_n = 1'b1;
    wait (link_up);
    run_core(2000);
    drain();
    check_drained("core reset");

    // Link reset again while the FIFO is full and the engine is stalled
    engine_enable = 1'b1;
    link_ack_enable = 1'b1;
    engine_pop_enable = 1'b0;
    run_core(300);
    pass_check(ack_valid && ack_credits == 0, "acknowledgment FIFO did not fill");
    link_rst_n = 1'b0;
    #17800;
    link_rst_n = 1'b1;
    engine_pop_enable = 1'b1;
    wait (link_up);
    run_core(1500);
    drain();
    check_drained("link reset with full FIFO");

    // Recall credits up to 127, then a burst of messages
    link_rst_n = 1'b0;
    #17800;
    link_rst_n = 1'b1;
    link_credit_depth = 127;
    wait (link_up);
    run_core(300);
    pass_check(u_recall_queue.credits == 7'd127, $sformatf("%0d recall credits held where 127 were returned", u_recall_queue.credits));
    link_credit_enable = 1'b0;
    engine_push_percent = 100;
    engine_enable = 1'b1;
    run_core(140);
    engine_enable = 1'b0;
    run_core(200);
    pass_check(rcl_received == 127, $sformatf("%0d recall messages sent on 127 credits", rcl_received));
    pass_check(u_recall_queue.credits == 7'd0, "recall credits left after the burst");
    link_credit_enable = 1'b1;
    run_core(400);
    check_drained("credit burst");

    $display("worst credit latency after a read: %0.0f ps (%0.1f link cycles)", worst_latency, worst_latency / LinkPeriod);
    $display("worst credit latency of a read queued behind the first 16: %0.0f ps (%0.1f link cycles)", worst_queued_latency, worst_queued_latency / LinkPeriod);
    $display("tb_crossing: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_crossing failed");
    end
    $finish;
  end

  // Time-out
  initial begin
    #2000000000;
    $fatal(1, "tb_crossing timed out");
  end

endmodule
