// Intake lanes of the recall engine
//
// Lane A takes one recall descriptor a cycle without ever waiting, and the
// context is written from it at once, since every descriptor already owns
// its recall index. While the link is up and the two-entry queue of new
// recalls has room, the descriptor also enters that queue, from which the
// issue unit sends it straight, and otherwise the walk over the contexts
// issues it later. Lane B takes one deferred read or completion done a
// cycle, and both lanes serve the slices round-robin with readies from flops.

module recall_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             link_ok,

  // Slice side
  input  logic [3:0]       rcl_valid,
  input  logic [3:0][73:0] rcl_data,
  output logic [3:0]       rcl_ready,
  input  logic [3:0]       def_valid,
  input  logic [3:0][71:0] def_data,
  input  logic [3:0]       def_policy,
  output logic [3:0]       def_ready,

  // Context allocation
  output logic             alloc_valid,
  output logic             alloc_empty,
  output logic [6:0]       alloc_index,
  output logic             alloc_kind,
  output logic [1:0]       alloc_source,
  output logic [63:0]      alloc_context,

  // Queue of new recalls, and the indices it holds
  output logic             head_valid,
  output logic [68:0]      head_entry,
  input  logic             head_pop,
  output logic [1:0]       queued_valid,
  output logic [1:0][6:0]  queued_index,

  // Deferred read or done
  output logic             deferred_valid,
  output logic [1:0]       deferred_slice,
  output logic [71:0]      deferred_data,
  output logic             deferred_policy
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // Descriptor lane
  logic        recall_take;
  logic [1:0]  recall_slice;
  logic [73:0] recall_word;
  logic [68:0] recall_entry;
  logic [63:0] recall_context;
  logic [1:0]  recall_source;

  recall_lane_grant u_recall_grant (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (rcl_valid),
    .allow      (1'b1),
    .ready      (rcl_ready),
    .take       (recall_take),
    .take_slice (recall_slice)
  );

  always_comb begin
    recall_word = '0;
    for (int slice = 0; slice < 4; slice++) begin
      recall_word = recall_word | (rcl_data[slice] & {74{rcl_ready[slice]}});
    end
  end

  // Context word: the line without its slice bits, then the victim, requester
  // and tag of an overflow or the sharer field, format, count and exclusive
  // bit of an eviction
  always_comb begin
    if (!recall_word[73]) begin
      recall_context = {recall_word[67:36], recall_word[33:2]};
      recall_source = recall_word[1:0];
    end
    else begin
      recall_context = {recall_word[67:36], recall_word[28:5], recall_word[29], recall_word[32:30], recall_word[33], 3'b000};
      recall_source = 2'b00;
    end
  end

  // Queue entry: kind, recall index and the context word above its three low
  // bits, which no message uses
  assign recall_entry = {recall_word[73], recall_slice, recall_word[72:68], recall_context[63:3]};

  // An eviction whose sharer field is empty has no recipient and completes
  // without a message
  logic recall_empty;

  assign recall_empty = recall_word[73] & (recall_word[29] ? (recall_word[20:5] == 16'd0) : (recall_word[32:30] == 3'd0));

  assign alloc_valid = recall_take;
  assign alloc_empty = recall_empty;
  assign alloc_index = {recall_slice, recall_word[72:68]};
  assign alloc_kind = recall_word[73];
  assign alloc_source = recall_source;
  assign alloc_context = recall_context;

  // Queue of new recalls, head in entry 0, flushed while the link is down
  logic [1:0]       queue_valid;
  logic [1:0][68:0] queue_entry;
  logic [1:0]       valid_after_pop;
  logic             queue_push;
  logic             queue_pop;
  logic             write0;
  logic             write1;

  assign queue_push = recall_take & ~recall_empty & link_ok & ~queue_valid[1];
  assign queue_pop = queue_valid[0] & (head_pop | ~link_ok);
  assign valid_after_pop = queue_pop ? {1'b0, queue_valid[1]} : queue_valid;
  assign write0 = queue_push & ~valid_after_pop[0];
  assign write1 = queue_push & valid_after_pop[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end
    else begin
      queue_valid <= valid_after_pop | {write1, write0};
    end
  end

  always_ff @(posedge clk) begin
    if (write0) begin
      queue_entry[0] <= recall_entry;
    end
    else if (queue_pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (write1) begin
      queue_entry[1] <= recall_entry;
    end
  end

  assign head_valid = queue_valid[0];
  assign head_entry = queue_entry[0];
  assign queued_valid = queue_valid;
  assign queued_index = {queue_entry[1][67:61], queue_entry[0][67:61]};

  // Deferred lane
  logic        deferred_take;
  logic [1:0]  deferred_take_slice;
  logic [71:0] deferred_word;
  logic        deferred_clk;

  recall_lane_grant u_deferred_grant (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (def_valid),
    .allow      (1'b1),
    .ready      (def_ready),
    .take       (deferred_take),
    .take_slice (deferred_take_slice)
  );

  always_comb begin
    deferred_word = '0;
    for (int slice = 0; slice < 4; slice++) begin
      deferred_word = deferred_word | (def_data[slice] & {72{def_ready[slice]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end
    else begin
      deferred_valid <= deferred_take;
    end
  end

  clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (deferred_take),
    .test_enable (scan_en),
    .gated_clk   (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_slice <= deferred_take_slice;
    deferred_data <= deferred_word;
    deferred_policy <= |(def_policy & def_ready);
  end

  // Checks
  descriptor_slice_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    recall_take |-> (recall_word[35:34] == recall_slice));

  no_pop_of_empty_queue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    head_pop |-> queue_valid[0]);

  queue_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    queue_valid[1] |-> queue_valid[0]);

endmodule
