// Recall message issue of the recall engine
//
// One recall message a cycle goes into a two-entry output queue, taken from
// the descriptor queue head or, in re-issue mode, from the re-issue buffer. A
// cursor steps through the recipients of an eviction, and the first message
// of a new recall also allocates its context. When the link goes down we
// drop a recall that has already sent messages, since the re-issue after the
// rise sends all of them again.

module recall_issue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          link_up,
  input  logic          link_ok,

  // Descriptor queue head
  input  logic          head_valid,
  input  logic [73:0]   head_entry,
  output logic          head_pop,

  // Re-issue buffer
  input  logic          reissue_mode,
  input  logic          buffer_valid,
  input  logic [6:0]    buffer_index,
  input  logic          buffer_kind,
  input  logic [63:0]   buffer_context,
  output logic          buffer_taken,

  // Epoch of every index
  input  logic [127:0]  epoch,

  // Context allocation and owed count reset
  output logic          alloc_valid,
  output logic          alloc_empty,
  output logic          restart_valid,
  output logic [6:0]    start_index,
  output logic          start_kind,
  output logic [1:0]    start_source,
  output logic [6:0]    start_recipients,
  output logic [63:0]   start_context,

  // Recall queue
  output logic          rq_valid,
  output logic [63:0]   rq_data,
  input  logic          rq_ready
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // Source of the current recall
  logic        source_valid;
  logic [6:0]  source_index;
  logic        source_kind;
  logic [63:0] source_context;
  logic        coarse;
  logic [2:0]  pointer_count;
  logic [15:0] vector;

  always_comb begin
    if (reissue_mode) begin
      source_valid = buffer_valid;
      source_index = buffer_index;
      source_kind = buffer_kind;
      source_context = buffer_context;
    end
    else begin
      source_valid = head_valid;
      source_index = head_entry[72:66];
      source_kind = head_entry[73];
      source_context = head_entry[65:2];
    end
  end

  assign coarse = source_kind & source_context[7];
  assign pointer_count = source_context[6:4];
  assign vector = source_context[23:8];

  // Recipients
  logic [4:0] group_count;
  logic [6:0] recipients;

  always_comb begin
    group_count = '0;
    for (int group = 0; group < 16; group++) begin
      group_count = group_count + {4'd0, vector[group]};
    end
    if (!source_kind) begin
      recipients = 7'd1;
    end
    else if (coarse) begin
      recipients = {group_count, 2'b00};
    end
    else begin
      recipients = {4'd0, pointer_count};
    end
  end

  // Cursor: the message number, and for a coarse vector the current group,
  // the agent in it and the groups still to come
  logic        first;
  logic [5:0]  number;
  logic [1:0]  agent_in_group;
  logic [3:0]  group_now;
  logic [15:0] groups_left;
  logic [3:0]  first_group;
  logic        last;
  logic        empty_recall;

  always_comb begin
    first_group = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (vector[index]) begin
        first_group = 4'(index);
      end
    end
  end

  always_comb begin
    if (!source_kind) begin
      last = 1'b1;
      empty_recall = 1'b0;
    end
    else if (coarse) begin
      last = ~first & (agent_in_group == 2'd3) & (groups_left == 16'd0);
      empty_recall = (vector == 16'd0);
    end
    else begin
      last = ({3'd0, pointer_count} == number + 6'd1);
      empty_recall = (pointer_count == 3'd0);
    end
  end

  // Target agent
  logic [5:0] target;
  logic [5:0] pointer;

  always_comb begin
    case (number[1:0])
      2'd0: pointer = source_context[13:8];
      2'd1: pointer = source_context[19:14];
      2'd2: pointer = source_context[25:20];
      default: pointer = source_context[31:26];
    endcase
    if (!source_kind) begin
      target = source_context[31:26];
    end
    else if (coarse) begin
      target = first ? {first_group, 2'd0} : {group_now, agent_in_group};
    end
    else begin
      target = pointer;
    end
  end

  // Issue decision
  logic        room;
  logic        fire;
  logic        send;
  logic        finish;
  logic        abort;
  logic        next_group;
  logic [15:0] groups_from;
  logic [1:0]  queue_count;
  logic        queue_head_valid;
  logic [63:0] message;

  assign room = (queue_count != 2'd2);
  assign fire = source_valid & link_ok & room;
  assign send = fire & ~empty_recall;
  assign finish = fire & (empty_recall | last);
  assign abort = ~link_ok & ~first;

  assign head_pop = (finish | abort) & ~reissue_mode;
  assign buffer_taken = finish & reissue_mode;

  always_ff @(posedge clk) begin
    if (!rst_n || finish || abort) begin
      first <= 1'b1;
      number <= 6'd0;
      agent_in_group <= 2'd0;
    end
    else if (send) begin
      first <= 1'b0;
      number <= number + 6'd1;
      agent_in_group <= coarse ? agent_in_group + 2'd1 : 2'd0;
    end
  end

  // Groups of a coarse vector, lowest first
  assign next_group = first | (agent_in_group == 2'd3);
  assign groups_from = first ? vector : groups_left;

  always_ff @(posedge clk) begin
    if (send && coarse && next_group) begin
      groups_left <= groups_from & (groups_from - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (send && coarse && first) begin
      group_now <= first_group;
    end
    else if (send && coarse && next_group) begin
      group_now <= 4'd0;
      for (int index = 15; index >= 0; index--) begin
        if (groups_left[index]) begin
          group_now <= 4'(index);
        end
      end
    end
  end

  // Allocation with the first message of a new recall
  assign alloc_valid = fire & first & ~reissue_mode;
  assign alloc_empty = empty_recall;
  assign restart_valid = fire & first & reissue_mode;
  assign start_index = source_index;
  assign start_kind = source_kind;
  assign start_source = head_entry[1:0];
  assign start_recipients = recipients;
  assign start_context = source_context;

  // Message
  assign message = {source_context[63:32], source_index[6:5], target, source_index, epoch[source_index],
                    source_kind, reissue_mode, source_kind & source_context[3], recipients, number};

  recall_out_queue #(
    .WIDTH (64)
  ) u_output_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (~link_ok),
    .push       (send),
    .push_data  (message),
    .pop        (rq_valid & rq_ready),
    .head_valid (queue_head_valid),
    .head_data  (rq_data),
    .count      (queue_count)
  );

  assign rq_valid = queue_head_valid & link_up;

  // Checks
  pointer_count_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (fire && source_kind && !source_context[7]) |-> (pointer_count <= 3'd4));

  number_below_recipients: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    send |-> ({1'b0, number} < recipients));

  last_at_final_number: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    send |-> (last == ({1'b0, number} == recipients - 7'd1)));

  no_push_while_link_down: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !link_up |-> !rq_valid);

endmodule
