// Recall message issue of the recall engine
//
// One recall message a cycle goes into a two-entry output queue, from the
// head of the queue of new recalls or from the buffer that the walk loads
// from the context memory, the buffer first and only the buffer while
// recalls are sent again after a link reset. A cursor steps through the
// recipients of an eviction, and the source stays the same from a recall's
// first message to its last. When the link goes down we drop a recall that
// has already sent messages, since the walk after the rise sends all of
// them again.

module recall_issue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          link_up,
  input  logic          link_ok,

  // Queue of new recalls
  input  logic          head_valid,
  input  logic [68:0]   head_entry,
  output logic          head_pop,

  // Buffer of the walk
  input  logic          reissue_mode,
  input  logic          buffer_valid,
  input  logic          buffer_valid_next,
  input  logic [6:0]    buffer_index,
  input  logic          buffer_kind,
  input  logic [63:3]   buffer_context,
  output logic          buffer_taken,

  // Epoch of every index
  input  logic [127:0]  epoch,

  // First message of a recall, and the owed count reset of one from the buffer
  output logic          start_valid,
  output logic          start_restart,
  output logic [6:0]    start_index,
  output logic [6:0]    start_recipients,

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

  // Source of the current recall, kept from its first message to its last.
  // Between recalls it follows the buffer, which goes first. It is a register
  // so that the wide source multiplexer starts at a flop.
  logic        first;
  logic        select_buffer;
  logic        source_valid;
  logic [6:0]  source_index;
  logic        source_kind;
  logic [63:3] source_context;
  logic        coarse;
  logic [2:0]  pointer_count;
  logic [15:0] vector;

  always_comb begin
    if (select_buffer) begin
      source_valid = buffer_valid;
      source_index = buffer_index;
      source_kind = buffer_kind;
      source_context = buffer_context;
    end
    else begin
      source_valid = head_valid;
      source_index = head_entry[67:61];
      source_kind = head_entry[68];
      source_context = head_entry[60:0];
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
  logic [5:0]  number;
  logic [1:0]  agent_in_group;
  logic [3:0]  group_now;
  logic [15:0] groups_left;
  logic [3:0]  first_group;
  logic        last;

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
    end
    else if (coarse) begin
      last = ~first & (agent_in_group == 2'd3) & (groups_left == 16'd0);
    end
    else begin
      last = ({3'd0, pointer_count} == number + 6'd1);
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
  logic        finish;
  logic        abort;
  logic        next_group;
  logic [15:0] groups_from;
  logic [1:0]  queue_count;
  logic        queue_head_valid;
  logic [63:0] message;

  // While recalls are sent again the queue of new recalls waits
  assign room = (queue_count != 2'd2);
  assign fire = source_valid & link_ok & room & (select_buffer | ~reissue_mode);
  assign finish = fire & last;
  assign abort = ~link_ok & ~first;

  assign head_pop = finish & ~select_buffer;
  assign buffer_taken = finish & select_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n || finish || abort) begin
      first <= 1'b1;
      number <= 6'd0;
      agent_in_group <= 2'd0;
    end
    else if (fire) begin
      first <= 1'b0;
      number <= number + 6'd1;
      agent_in_group <= coarse ? agent_in_group + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_buffer <= 1'b0;
    end
    else if (finish || abort || (first && !fire)) begin
      select_buffer <= buffer_valid_next;
    end
  end

  // Groups of a coarse vector, lowest first
  assign next_group = first | (agent_in_group == 2'd3);
  assign groups_from = first ? vector : groups_left;

  always_ff @(posedge clk) begin
    if (fire && coarse && next_group) begin
      groups_left <= groups_from & (groups_from - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (fire && coarse && first) begin
      group_now <= first_group;
    end
    else if (fire && coarse && next_group) begin
      group_now <= 4'd0;
      for (int index = 15; index >= 0; index--) begin
        if (groups_left[index]) begin
          group_now <= 4'(index);
        end
      end
    end
  end

  // First message
  assign start_valid = fire & first;
  assign start_restart = select_buffer;
  assign start_index = source_index;
  assign start_recipients = recipients;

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
    .push       (fire),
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
    fire |-> ({1'b0, number} < recipients));

  last_at_final_number: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    fire |-> (last == ({1'b0, number} == recipients - 7'd1)));

  buffer_only_while_sending_again: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (fire && reissue_mode) |-> select_buffer);

  buffer_first_between_recalls: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    first |-> (select_buffer == buffer_valid));

  no_push_while_link_down: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !link_up |-> !rq_valid);

endmodule
