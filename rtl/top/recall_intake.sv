// Intake lanes of the recall engine
//
// Lane A takes one recall descriptor a cycle into a descriptor queue entry:
// the kind, the recall index, the context word that the context memory will
// hold and the source port. Lane B takes one
// deferred read or completion done a cycle into a register. Both lanes serve
// the slices round-robin with readies from flops. Lane A gives a ready only
// while its queue keeps a place for the transfer; lane B never waits.

module recall_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slice side
  input  logic [3:0]       rcl_valid,
  input  logic [3:0][73:0] rcl_data,
  output logic [3:0]       rcl_ready,
  input  logic [3:0]       def_valid,
  input  logic [3:0][71:0] def_data,
  output logic [3:0]       def_ready,

  // Descriptor queue head
  output logic             head_valid,
  output logic [73:0]      head_entry,
  input  logic             head_pop,

  // Deferred read or done
  output logic             deferred_valid,
  output logic [1:0]       deferred_slice,
  output logic [71:0]      deferred_data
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
  logic        recall_allow;
  logic [73:0] recall_entry;
  logic [63:0] recall_context;
  logic [1:0]  recall_source;
  logic        queue_empty;
  logic        queue_full;
  logic [1:0]  queue_count;
  logic [2:0]  queue_next;

  recall_lane_grant u_recall_grant (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (rcl_valid),
    .allow      (recall_allow),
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

  assign recall_entry = {recall_word[73], recall_slice, recall_word[72:68], recall_context, recall_source};

  // A ready for the next cycle needs a place for it after this cycle
  assign queue_next = {1'b0, queue_count} + {2'b00, recall_take} - {2'b00, head_pop};
  assign recall_allow = (queue_next <= 3'd1);

  sync_fifo #(
    .WIDTH (74),
    .DEPTH (2)
  ) u_descriptor_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (recall_take),
    .push_data (recall_entry),
    .pop       (head_pop),
    .pop_data  (head_entry),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  assign head_valid = ~queue_empty;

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
  end

  // Checks
  descriptor_slice_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    recall_take |-> (recall_word[35:34] == recall_slice));

  no_push_into_full_queue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    recall_take |-> !queue_full);

  no_pop_of_empty_queue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    head_pop |-> !queue_empty);

endmodule
