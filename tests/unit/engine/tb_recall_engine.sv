// Directed testbench of the recall engine alone

module tb_recall_engine;

  logic              clk;
  logic              rst_n;
  logic              link_up;
  logic [3:0]        rcl_valid;
  logic [3:0][73:0]  rcl_data;
  logic [3:0]        rcl_ready;
  logic [3:0]        def_valid;
  logic [3:0][71:0]  def_data;
  logic [3:0]        def_policy;
  logic [3:0]        def_ready;
  logic [3:0]        cpl_valid;
  logic [3:0][72:0]  cpl_data;
  logic [3:0]        cpl_ready;
  logic              rq_valid;
  logic [63:0]       rq_data;
  logic              rq_ready;
  logic              ack_valid;
  logic [31:0]       ack_data;
  logic              ack_ready;

  recall_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .link_up    (link_up),
    .rcl_valid  (rcl_valid),
    .rcl_data   (rcl_data),
    .rcl_ready  (rcl_ready),
    .def_valid  (def_valid),
    .def_data   (def_data),
    .def_policy (def_policy),
    .def_ready  (def_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .rq_valid   (rq_valid),
    .rq_data    (rq_data),
    .rq_ready   (rq_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (ack_ready)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Scoreboard state
  int          cycle;
  int          errors;
  int          passed;
  int          failed;
  logic [63:0] messages [$];
  logic [72:0] completions [4][$];
  bit          slow_slices;
  bit          random_recall_ready;
  int          link_down_pushes;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rq_valid && rq_ready) begin
      messages.push_back(rq_data);
    end
    if (rq_valid && !link_up) begin
      link_down_pushes <= link_down_pushes + 1;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (cpl_valid[slice] && cpl_ready[slice]) begin
        completions[slice].push_back(cpl_data[slice]);
      end
    end
  end

  // Slices take at most one message every two cycles when slow
  always @(posedge clk) begin
    #1;
    if (slow_slices) begin
      cpl_ready <= ~cpl_ready;
    end
    else begin
      cpl_ready <= 4'b1111;
    end
    if (random_recall_ready) begin
      rq_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  // Helpers
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic logic [73:0] overflow_descriptor(input logic [4:0] local_index, input logic [33:0] line,
                                                      input logic [5:0] victim, input logic [5:0] requester,
                                                      input logic [19:0] tag, input logic [1:0] port);
    return {1'b0, local_index, line, victim, requester, tag, port};
  endfunction

  function automatic logic [73:0] pointer_eviction(input logic [4:0] local_index, input logic [33:0] line,
                                                   input logic exclusive, input logic [2:0] count,
                                                   input logic [23:0] pointers);
    return {1'b1, local_index, line, exclusive, count, 1'b0, pointers, 5'd0};
  endfunction

  function automatic logic [73:0] coarse_eviction(input logic [4:0] local_index, input logic [33:0] line,
                                                  input logic [15:0] groups);
    return {1'b1, local_index, line, 1'b0, 3'd4, 1'b1, 8'd0, groups, 5'd0};
  endfunction

  function automatic logic [63:0] expected_message(input logic [33:0] line, input logic [5:0] target,
                                                   input logic [6:0] index, input logic epoch, input logic kind,
                                                   input logic reissue, input logic exclusive,
                                                   input logic [6:0] recipients, input logic [5:0] number);
    return {line, target, index, epoch, kind, reissue, exclusive, recipients, number};
  endfunction

  function automatic logic [15:0] slot(input logic epoch, input logic [6:0] index, input logic [6:0] count);
    return {1'b1, epoch, index, count};
  endfunction

  task automatic send_descriptor(input int slice, input logic [73:0] word);
    rcl_valid[slice] = 1'b1;
    rcl_data[slice] = word;
    do begin
      @(posedge clk);
    end while (!rcl_ready[slice]);
    #1;
    rcl_valid[slice] = 1'b0;
  endtask

  task automatic send_deferred(input int slice, input logic [71:0] word, input logic policy = 1'b0);
    def_valid[slice] = 1'b1;
    def_data[slice] = word;
    def_policy[slice] = policy;
    do begin
      @(posedge clk);
    end while (!def_ready[slice]);
    #1;
    def_valid[slice] = 1'b0;
    def_policy[slice] = 1'b0;
  endtask

  task automatic send_ack(input logic [15:0] slot0, input logic [15:0] slot1);
    ack_valid = 1'b1;
    ack_data = {slot1, slot0};
    do begin
      @(posedge clk);
    end while (!ack_ready);
    #1;
    ack_valid = 1'b0;
  endtask

  task automatic expect_messages(ref logic [63:0] expected [$], input string what);
    int timeout;
    timeout = 0;
    while (messages.size() < expected.size() && timeout < 400) begin
      wait_cycles(1);
      timeout++;
    end
    check(messages.size() == expected.size(), $sformatf("%s: %0d messages, expected %0d", what, messages.size(), expected.size()));
    for (int index = 0; index < expected.size() && index < messages.size(); index++) begin
      check(messages[index] == expected[index], $sformatf("%s: message %0d is %h, expected %h", what, index, messages[index], expected[index]));
    end
    messages.delete();
    expected.delete();
  endtask

  task automatic expect_completions(input int slice, ref logic [72:0] expected [$], input string what);
    int timeout;
    timeout = 0;
    while (completions[slice].size() < expected.size() && timeout < 200) begin
      wait_cycles(1);
      timeout++;
    end
    check(completions[slice].size() == expected.size(), $sformatf("%s: %0d messages on slice %0d, expected %0d", what, completions[slice].size(), slice, expected.size()));
    for (int index = 0; index < expected.size() && index < completions[slice].size(); index++) begin
      check(completions[slice][index] == expected[index], $sformatf("%s: slice %0d message %0d is %h, expected %h", what, slice, index, completions[slice][index], expected[index]));
    end
    completions[slice].delete();
    expected.delete();
  endtask

  task automatic expect_quiet(input int count, input string what);
    wait_cycles(count);
    check(messages.size() == 0, $sformatf("%s: %0d unexpected recall messages", what, messages.size()));
    for (int slice = 0; slice < 4; slice++) begin
      check(completions[slice].size() == 0, $sformatf("%s: %0d unexpected messages on slice %0d", what, completions[slice].size(), slice));
    end
    messages.delete();
  endtask

  function automatic logic [72:0] overflow_completion(input logic [4:0] local_index, input logic [33:0] line,
                                                      input logic [5:0] victim, input logic [5:0] requester,
                                                      input logic [19:0] tag, input logic [1:0] port);
    return {2'd2, local_index, line[33:2], victim, requester, tag, port};
  endfunction

  function automatic logic [72:0] eviction_completion(input logic [4:0] local_index, input logic [33:0] line);
    return {2'd3, local_index, line[33:2], 32'd0, 2'd0};
  endfunction

  function automatic logic [71:0] deferred_read(input logic [4:0] local_index, input logic [63:0] request,
                                                input logic [1:0] port);
    return {1'b0, local_index, request, port};
  endfunction

  function automatic logic [71:0] done_word(input logic [4:0] local_index);
    return {1'b1, local_index, 66'd0};
  endfunction

  function automatic logic [72:0] replay(input logic [63:0] request, input logic [1:0] port, input logic policy);
    return {6'd0, policy, request, port};
  endfunction

  function automatic logic [33:0] line_of(input int slice, input int salt);
    return {32'(salt * 32'h9e37 + 32'h1234), 2'(slice)};
  endfunction

  // Tests
  task automatic test_overflow();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] expected_completion [$];
    logic [33:0] line;
    errors_before = errors;
    line = 34'h2_3456_789d;
    send_descriptor(1, overflow_descriptor(5'd3, line, 6'd17, 6'd42, 20'habcde, 2'd2));
    expected.push_back(expected_message(line, 6'd17, 7'd35, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expect_messages(expected, "overflow issue");
    expect_quiet(10, "overflow before its acknowledgment");
    send_ack(slot(1'b0, 7'd35, 7'd1), 16'd0);
    expected_completion.push_back(overflow_completion(5'd3, line, 6'd17, 6'd42, 20'habcde, 2'd2));
    expect_completions(1, expected_completion, "overflow completion");
    finish_test("overflow recall, acknowledgment and completion", errors_before);
  endtask

  task automatic test_pointer_eviction();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] expected_completion [$];
    logic [33:0] line;
    errors_before = errors;
    line = 34'h1_0000_4446;
    send_descriptor(2, pointer_eviction(5'd5, line, 1'b0, 3'd4, {6'd62, 6'd40, 6'd17, 6'd3}));
    expected.push_back(expected_message(line, 6'd3, 7'd69, 1'b0, 1'b1, 1'b0, 1'b0, 7'd4, 6'd0));
    expected.push_back(expected_message(line, 6'd17, 7'd69, 1'b0, 1'b1, 1'b0, 1'b0, 7'd4, 6'd1));
    expected.push_back(expected_message(line, 6'd40, 7'd69, 1'b0, 1'b1, 1'b0, 1'b0, 7'd4, 6'd2));
    expected.push_back(expected_message(line, 6'd62, 7'd69, 1'b0, 1'b1, 1'b0, 1'b0, 7'd4, 6'd3));
    expect_messages(expected, "four-pointer eviction issue");
    send_ack(slot(1'b0, 7'd69, 7'd2), slot(1'b0, 7'd69, 7'd1));
    expect_quiet(10, "eviction with one acknowledgment owed");
    send_ack(16'd0, slot(1'b0, 7'd69, 7'd1));
    expected_completion.push_back(eviction_completion(5'd5, line));
    expect_completions(2, expected_completion, "eviction completion");
    finish_test("eviction of four pointers, two slots of one index in a flit", errors_before);
  endtask

  task automatic test_exclusive_eviction();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] expected_completion [$];
    logic [33:0] line;
    errors_before = errors;
    line = 34'h0_0ff0_0003;
    send_descriptor(3, pointer_eviction(5'd30, line, 1'b1, 3'd1, {18'd0, 6'd9}));
    expected.push_back(expected_message(line, 6'd9, 7'd126, 1'b0, 1'b1, 1'b0, 1'b1, 7'd1, 6'd0));
    expect_messages(expected, "exclusive eviction issue");
    send_ack(slot(1'b0, 7'd126, 7'd1), 16'd0);
    expected_completion.push_back(eviction_completion(5'd30, line));
    expect_completions(3, expected_completion, "exclusive eviction completion");
    finish_test("eviction of an exclusive line", errors_before);
  endtask

  task automatic test_coarse_eviction();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] expected_completion [$];
    logic [33:0] line;
    int number;
    errors_before = errors;
    line = 34'h3_0abc_def0;
    send_descriptor(0, coarse_eviction(5'd7, line, 16'b0000_0100_0000_0011));
    number = 0;
    foreach (expected_groups[group]) begin
      for (int agent = 0; agent < 4; agent++) begin
        expected.push_back(expected_message(line, 6'(expected_groups[group] * 4 + agent), 7'd7, 1'b0, 1'b1, 1'b0, 1'b0, 7'd12, 6'(number)));
        number++;
      end
    end
    expect_messages(expected, "coarse eviction issue");
    send_ack(slot(1'b0, 7'd7, 7'd5), 16'd0);
    expect_quiet(8, "coarse eviction with seven owed");
    send_ack(slot(1'b0, 7'd7, 7'd10), 16'd0);
    expected_completion.push_back(eviction_completion(5'd7, line));
    expect_completions(0, expected_completion, "coarse eviction completion, excess dropped");
    finish_test("eviction of a coarse vector", errors_before);
  endtask

  int expected_groups [3] = '{0, 1, 10};

  task automatic test_two_indices_one_flit();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] first_completion [$];
    logic [72:0] second_completion [$];
    logic [33:0] line_a;
    logic [33:0] line_b;
    errors_before = errors;
    line_a = 34'h0_1111_1101;
    line_b = 34'h0_2222_2202;
    send_descriptor(1, overflow_descriptor(5'd8, line_a, 6'd1, 6'd2, 20'h11111, 2'd0));
    send_descriptor(2, overflow_descriptor(5'd9, line_b, 6'd3, 6'd4, 20'h22222, 2'd3));
    expected.push_back(expected_message(line_a, 6'd1, 7'd40, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expected.push_back(expected_message(line_b, 6'd3, 7'd73, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expect_messages(expected, "two overflows");
    send_ack(slot(1'b0, 7'd40, 7'd1), slot(1'b0, 7'd73, 7'd1));
    first_completion.push_back(overflow_completion(5'd8, line_a, 6'd1, 6'd2, 20'h11111, 2'd0));
    second_completion.push_back(overflow_completion(5'd9, line_b, 6'd3, 6'd4, 20'h22222, 2'd3));
    expect_completions(1, first_completion, "first of two in one flit");
    expect_completions(2, second_completion, "second of two in one flit");
    finish_test("two slots of two indices in one flit", errors_before);
  endtask

  task automatic test_stale_epoch();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] expected_completion [$];
    logic [33:0] line;
    errors_before = errors;
    line = 34'h0_3333_3300;
    send_descriptor(0, overflow_descriptor(5'd12, line, 6'd5, 6'd6, 20'h33333, 2'd1));
    expected.push_back(expected_message(line, 6'd5, 7'd12, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expect_messages(expected, "overflow for the stale test");
    send_ack(slot(1'b1, 7'd12, 7'd1), 16'd0);
    send_ack(slot(1'b0, 7'd13, 7'd1), slot(1'b0, 7'd100, 7'd1));
    send_ack({1'b0, 1'b0, 7'd12, 7'd1}, 16'd0);
    expect_quiet(12, "stale epoch, idle index and invalid slot");
    send_ack(slot(1'b0, 7'd12, 7'd1), 16'd0);
    expected_completion.push_back(overflow_completion(5'd12, line, 6'd5, 6'd6, 20'h33333, 2'd1));
    expect_completions(0, expected_completion, "completion after the current epoch");
    finish_test("stale epoch acknowledgment dropped", errors_before);
  endtask

  task automatic test_link_reset();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] expected_completion [$];
    logic [33:0] line_evict;
    logic [33:0] line_overflow;
    logic [33:0] line_new;
    errors_before = errors;
    line_evict = 34'h0_4444_4402;
    line_overflow = 34'h0_5555_5503;
    line_new = 34'h0_6666_6601;
    send_descriptor(2, pointer_eviction(5'd20, line_evict, 1'b0, 3'd4, {6'd62, 6'd40, 6'd17, 6'd3}));
    send_descriptor(3, overflow_descriptor(5'd21, line_overflow, 6'd33, 6'd34, 20'h55555, 2'd1));
    for (int number = 0; number < 4; number++) begin
      expected.push_back(expected_message(line_evict, (number == 0) ? 6'd3 : (number == 1) ? 6'd17 : (number == 2) ? 6'd40 : 6'd62,
                                          7'd84, 1'b0, 1'b1, 1'b0, 1'b0, 7'd4, 6'(number)));
    end
    expected.push_back(expected_message(line_overflow, 6'd33, 7'd117, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expect_messages(expected, "recalls before the link reset");
    send_ack(slot(1'b0, 7'd84, 7'd1), 16'd0);
    send_ack(slot(1'b0, 7'd84, 7'd1), 16'd0);
    wait_cycles(4);

    // Link down, a new descriptor arrives meanwhile
    link_up = 1'b0;
    rq_ready = 1'b0;
    link_down_pushes = 0;
    wait_cycles(3);
    send_descriptor(1, overflow_descriptor(5'd22, line_new, 6'd50, 6'd51, 20'h66666, 2'd3));
    wait_cycles(20);
    check(link_down_pushes == 0, "recall message offered while the link is down");
    check(messages.size() == 0, "recall message pushed while the link is down");
    rq_ready = 1'b1;
    wait_cycles(2);
    link_up = 1'b1;

    // Every recall in flight again, epoch toggled, then the new one
    for (int number = 0; number < 4; number++) begin
      expected.push_back(expected_message(line_evict, (number == 0) ? 6'd3 : (number == 1) ? 6'd17 : (number == 2) ? 6'd40 : 6'd62,
                                          7'd84, 1'b1, 1'b1, 1'b1, 1'b0, 7'd4, 6'(number)));
    end
    expected.push_back(expected_message(line_overflow, 6'd33, 7'd117, 1'b1, 1'b0, 1'b1, 1'b0, 7'd1, 6'd0));
    expected.push_back(expected_message(line_new, 6'd50, 7'd54, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expect_messages(expected, "re-issue after the link reset");

    // Acknowledgments of the old epoch are dropped
    send_ack(slot(1'b0, 7'd84, 7'd2), slot(1'b0, 7'd117, 7'd1));
    expect_quiet(10, "old epoch after the link reset");
    send_ack(slot(1'b1, 7'd84, 7'd3), slot(1'b1, 7'd117, 7'd1));
    expected_completion.push_back(overflow_completion(5'd21, line_overflow, 6'd33, 6'd34, 20'h55555, 2'd1));
    expect_completions(3, expected_completion, "overflow after the re-issue");
    expect_quiet(10, "eviction with one owed after the re-issue");
    send_ack(slot(1'b1, 7'd84, 7'd1), slot(1'b0, 7'd54, 7'd1));
    expected_completion.push_back(eviction_completion(5'd20, line_evict));
    expect_completions(2, expected_completion, "eviction after the re-issue");
    expected_completion.push_back(overflow_completion(5'd22, line_new, 6'd50, 6'd51, 20'h66666, 2'd3));
    expect_completions(1, expected_completion, "new recall after the re-issue");
    finish_test("link_up drop and rise with re-issue", errors_before);
  endtask

  task automatic test_deferred();
    int errors_before;
    logic [63:0] expected [$];
    logic [72:0] expected_output [$];
    logic [33:0] line_a;
    logic [33:0] line_b;
    logic [63:0] request [5];
    errors_before = errors;
    line_a = 34'h0_7777_7703;
    line_b = 34'h0_8888_8807;
    for (int index = 0; index < 5; index++) begin
      request[index] = {4'd0, 34'(line_a) + 34'(index * 4), 6'(10 + index), 20'(32'h70000 + index)};
    end
    send_descriptor(3, overflow_descriptor(5'd9, line_a, 6'd11, 6'd12, 20'h77777, 2'd0));
    send_descriptor(3, overflow_descriptor(5'd10, line_b, 6'd13, 6'd14, 20'h88888, 2'd1));
    expected.push_back(expected_message(line_a, 6'd11, 7'd105, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expected.push_back(expected_message(line_b, 6'd13, 7'd106, 1'b0, 1'b0, 1'b0, 1'b0, 7'd1, 6'd0));
    expect_messages(expected, "recalls for the deferred test");

    // Reads A, B, C deferred, B released first, then D takes B's place
    send_deferred(3, deferred_read(5'd9, request[0], 2'd1), 1'b1);
    send_deferred(3, deferred_read(5'd10, request[1], 2'd2), 1'b1);
    send_deferred(3, deferred_read(5'd9, request[2], 2'd3), 1'b0);
    send_ack(slot(1'b0, 7'd106, 7'd1), 16'd0);
    expected_output.push_back(overflow_completion(5'd10, line_b, 6'd13, 6'd14, 20'h88888, 2'd1));
    expect_completions(3, expected_output, "completion of the second recall");
    send_deferred(3, done_word(5'd10));
    expected_output.push_back(replay(request[1], 2'd2, 1'b1));
    expect_completions(3, expected_output, "replay of the read on the second recall");
    send_deferred(3, deferred_read(5'd9, request[3], 2'd0), 1'b1);
    send_deferred(3, deferred_read(5'd9, request[4], 2'd2), 1'b0);
    expect_quiet(10, "deferred reads before the done");

    send_ack(slot(1'b0, 7'd105, 7'd1), 16'd0);
    expected_output.push_back(overflow_completion(5'd9, line_a, 6'd11, 6'd12, 20'h77777, 2'd0));
    expect_completions(3, expected_output, "completion of the first recall");
    send_deferred(3, done_word(5'd9));
    expected_output.push_back(replay(request[0], 2'd1, 1'b1));
    expected_output.push_back(replay(request[2], 2'd3, 1'b0));
    expected_output.push_back(replay(request[3], 2'd0, 1'b1));
    expected_output.push_back(replay(request[4], 2'd2, 1'b0));
    expect_completions(3, expected_output, "replays in order of deferral");
    finish_test("deferred reads and done with replays in order, each with its policy", errors_before);
  endtask

  task automatic test_full_load();
    int errors_before;
    int first_cycle;
    int last_cycle;
    int taken [128];
    logic epoch_of [128];
    logic [72:0] expected_completion [logic [6:0]];
    errors_before = errors;
    slow_slices = 1'b1;

    // Every slice offers all 32 of its indices back to back
    first_cycle = cycle;
    fork
      for (int slice = 0; slice < 4; slice++) begin
        automatic int fixed_slice = slice;
        fork
          begin
            for (int local_index = 0; local_index < 32; local_index++) begin
              send_descriptor(fixed_slice, overflow_descriptor(5'(local_index), line_of(fixed_slice, local_index),
                                                               6'(local_index + fixed_slice), 6'(63 - local_index), 20'(local_index * 7 + fixed_slice), 2'(local_index)));
            end
          end
        join_none
      end
    join_none
    while (messages.size() < 128 && cycle - first_cycle < 1000) begin
      wait_cycles(1);
    end
    last_cycle = cycle;
    check(messages.size() == 128, $sformatf("%0d of 128 recalls issued", messages.size()));
    check(last_cycle - first_cycle <= 140, $sformatf("128 recalls took %0d cycles", last_cycle - first_cycle));
    $display("INFO 128 recalls issued in %0d cycles", last_cycle - first_cycle);
    foreach (taken[index]) begin
      taken[index] = 0;
    end
    foreach (messages[index]) begin
      taken[messages[index][23:17]]++;
      epoch_of[messages[index][23:17]] = messages[index][16];
    end
    foreach (taken[index]) begin
      check(taken[index] == 1, $sformatf("index %0d issued %0d times", index, taken[index]));
    end
    for (int index = 0; index < 128; index++) begin
      expected_completion[7'(index)] = overflow_completion(5'(index % 32), line_of(index / 32, index % 32), 6'(index % 32 + index / 32),
                                                           6'(63 - index % 32), 20'((index % 32) * 7 + index / 32), 2'(index % 32));
    end
    check(u_engine.u_context.inflight == {128{1'b1}}, "not every index in flight");
    messages.delete();

    // Acknowledge two indices per flit, with back pressure on the recall queue
    random_recall_ready = 1'b1;
    for (int index = 0; index < 128; index += 2) begin
      send_ack(slot(epoch_of[index], 7'(index), 7'd1), slot(epoch_of[index + 1], 7'(index + 1), 7'd1));
    end
    first_cycle = cycle;
    while (completions[0].size() + completions[1].size() + completions[2].size() + completions[3].size() < 128 && cycle - first_cycle < 400) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    random_recall_ready = 1'b0;
    rq_ready = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      check(completions[slice].size() == 32, $sformatf("slice %0d got %0d completions", slice, completions[slice].size()));
      foreach (completions[slice][index]) begin
        logic [6:0] recall_index;
        recall_index = {2'(slice), completions[slice][index][70:66]};
        check(expected_completion.exists(recall_index), $sformatf("unexpected or repeated completion of index %0d", recall_index));
        if (expected_completion.exists(recall_index)) begin
          check(completions[slice][index] == expected_completion[recall_index], $sformatf("completion of index %0d is %h", recall_index, completions[slice][index]));
          expected_completion.delete(recall_index);
        end
      end
      completions[slice].delete();
    end
    check(expected_completion.size() == 0, $sformatf("%0d completions missing", expected_completion.size()));
    slow_slices = 1'b0;
    wait_cycles(4);
    finish_test("128 recalls in flight", errors_before);
  endtask

  // Sequence
  initial begin
    rst_n = 1'b0;
    link_up = 1'b0;
    rcl_valid = '0;
    rcl_data = '0;
    def_valid = '0;
    def_data = '0;
    def_policy = '0;
    cpl_ready = 4'b1111;
    rq_ready = 1'b1;
    ack_valid = 1'b0;
    ack_data = '0;
    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    slow_slices = 1'b0;
    random_recall_ready = 1'b0;
    link_down_pushes = 0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    link_up = 1'b1;
    wait_cycles(4);

    test_overflow();
    test_pointer_eviction();
    test_exclusive_eviction();
    test_coarse_eviction();
    test_two_indices_one_flit();
    test_stale_epoch();
    test_link_reset();
    test_deferred();
    test_full_load();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "recall engine bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "recall engine bench timed out");
  end

endmodule
