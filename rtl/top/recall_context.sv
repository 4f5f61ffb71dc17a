// Recall contexts of the recall engine
//
// The context memory holds the 64-bit context word of each recall index,
// written when the intake takes the descriptor and read when the recall
// completes or issues from the walk, completions first. The state that
// changes with the acknowledgments (in flight, completion pending, epoch,
// owed count, kind, source port, whether it has sent) sits in flops beside
// it and takes each update a cycle after its cause, well before any
// acknowledgment can arrive. A link rise toggles the epoch of every recall
// in flight that has sent messages.

module recall_context (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               link_rise,

  // Allocation from the intake
  input  logic               alloc_valid,
  input  logic               alloc_empty,
  input  logic [6:0]         alloc_index,
  input  logic               alloc_kind,
  input  logic [1:0]         alloc_source,
  input  logic [63:0]        alloc_context,

  // First message of a recall, with an owed count reset when it issues from the walk
  input  logic               start_valid,
  input  logic               start_restart,
  input  logic [6:0]         start_index,
  input  logic [6:0]         start_recipients,

  // Owed count updates from the acknowledgments
  input  logic               write0_valid,
  input  logic [6:0]         write0_index,
  input  logic [6:0]         write0_owed,
  input  logic               write0_done,
  input  logic               write1_valid,
  input  logic [6:0]         write1_index,
  input  logic [6:0]         write1_owed,
  input  logic               write1_done,

  // Read requests
  input  logic               pick_valid,
  input  logic [6:0]         pick_index,
  input  logic [127:0]       pick_hit,
  input  logic               reissue_request,
  input  logic [6:0]         reissue_index,
  output logic               reissue_grant,

  // State by index
  output logic [127:0]       inflight,
  output logic [127:0]       pending,
  output logic [127:0]       epoch,
  output logic [127:0]       sent,
  output logic [127:0][6:0]  owed,

  // Start registered, whose sent bit is set at the next edge
  output logic               sent_valid,
  output logic [6:0]         sent_index,

  // Read data
  output logic               return_valid,
  output logic               return_reissue,
  output logic [6:0]         return_index,
  output logic               return_kind,
  output logic [1:0]         return_source,
  output logic [63:0]        return_context
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // Allocation registered, for the flop updates and in front of the macro's
  // write port
  logic        alloc_q;
  logic        alloc_empty_q;
  logic [6:0]  alloc_index_q;
  logic        alloc_kind_q;
  logic [1:0]  alloc_source_q;
  logic [63:0] alloc_context_q;
  logic        alloc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
    end
    else begin
      alloc_q <= alloc_valid;
    end
  end

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_empty_q <= alloc_empty;
    alloc_index_q <= alloc_index;
    alloc_kind_q <= alloc_kind;
    alloc_source_q <= alloc_source;
    alloc_context_q <= alloc_context;
  end

  // Recipients of the allocated recall: the victim of an overflow, every
  // pointer of an eviction or four agents for each marked group
  logic [4:0] group_count;
  logic [6:0] alloc_recipients;

  always_comb begin
    group_count = '0;
    for (int group = 0; group < 16; group++) begin
      group_count = group_count + {4'd0, alloc_context_q[8 + group]};
    end
    if (!alloc_kind_q) begin
      alloc_recipients = 7'd1;
    end
    else if (alloc_context_q[7]) begin
      alloc_recipients = {group_count, 2'b00};
    end
    else begin
      alloc_recipients = {4'd0, alloc_context_q[6:4]};
    end
  end

  // Start registered
  logic       start_q;
  logic       restart_q;
  logic [6:0] start_index_q;
  logic [6:0] start_recipients_q;
  logic       start_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end
    else begin
      start_q <= start_valid;
    end
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    restart_q <= start_restart;
    start_index_q <= start_index;
    start_recipients_q <= start_recipients;
  end

  assign sent_valid = start_q;
  assign sent_index = start_index_q;

  // Decoded updates
  logic [127:0] alloc_hit;
  logic [127:0] start_hit;
  logic [127:0] restart_hit;
  logic [127:0] write0_hit;
  logic [127:0] write1_hit;
  logic [127:0] done_hit;

  assign alloc_hit = alloc_q ? (128'd1 << alloc_index_q) : '0;
  assign start_hit = start_q ? (128'd1 << start_index_q) : '0;
  assign restart_hit = start_hit & {128{restart_q}};
  assign write0_hit = write0_valid ? (128'd1 << write0_index) : '0;
  assign write1_hit = write1_valid ? (128'd1 << write1_index) : '0;
  assign done_hit = (write0_hit & {128{write0_done}}) | (write1_hit & {128{write1_done}});

  // In flight and completion pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
      pending <= '0;
    end
    else begin
      inflight <= (inflight | (alloc_hit & {128{~alloc_empty_q}})) & ~done_hit;
      pending <= (pending & ~pick_hit) | done_hit | (alloc_hit & {128{alloc_empty_q}});
    end
  end

  // Recalls that have sent a message since their allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end
    else begin
      sent <= (sent & ~alloc_hit) | start_hit;
    end
  end

  // Epochs, toggled at a link rise for every recall in flight that has sent
  // messages, so that its acknowledgments of the earlier round differ
  logic epoch_clk;

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (link_rise | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end
    else begin
      epoch <= epoch ^ (inflight & sent);
    end
  end

  // Owed count, kind and source port, one gated bank per index
  logic [127:0]      kind;
  logic [127:0][1:0] source;

  for (genvar index = 0; index < 128; index++) begin : g_index
    logic       bank_clk;
    logic [6:0] owed_q;
    logic       kind_q;
    logic [1:0] source_q;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (alloc_hit[index] | restart_hit[index] | write0_hit[index] | write1_hit[index]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (alloc_hit[index]) begin
        owed_q <= alloc_recipients;
      end
      else if (restart_hit[index]) begin
        owed_q <= start_recipients_q;
      end
      else if (write0_hit[index]) begin
        owed_q <= write0_owed;
      end
      else begin
        owed_q <= write1_owed;
      end
      if (alloc_hit[index]) begin
        kind_q <= alloc_kind_q;
        source_q <= alloc_source_q;
      end
    end

    assign owed[index] = owed_q;
    assign kind[index] = kind_q;
    assign source[index] = source_q;

    owed_not_zero_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      inflight[index] |-> (owed_q != 7'd0));
  end

  // Read port, completions first
  logic        read_valid;
  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        read_reissue_q;
  logic        address_clk;

  assign read_valid = pick_valid | reissue_request;
  assign reissue_grant = reissue_request & ~pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end
    else begin
      read_enable_q <= read_valid;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address_q <= pick_valid ? pick_index : reissue_index;
    read_reissue_q <= ~pick_valid;
  end

  logic [63:0] read_data;

  rf_128x64 u_context_memory (
    .clk   (clk),
    .wen   (alloc_q),
    .waddr (alloc_index_q),
    .wdata (alloc_context_q),
    .ren   (read_enable_q),
    .raddr (read_address_q),
    .rdata (read_data)
  );

  // Read data stages
  logic        access_valid;
  logic        access_reissue;
  logic [6:0]  access_index;
  logic        access_kind;
  logic [1:0]  access_source;
  logic        access_clk;
  logic        return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      return_valid <= 1'b0;
    end
    else begin
      access_valid <= read_enable_q;
      return_valid <= access_valid;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_reissue <= read_reissue_q;
    access_index <= read_address_q;
    access_kind <= kind[read_address_q];
    access_source <= source[read_address_q];
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_reissue <= access_reissue;
    return_index <= access_index;
    return_kind <= access_kind;
    return_source <= access_source;
    return_context <= read_data;
  end

  // Checks
  allocated_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    alloc_q |-> !(inflight[alloc_index_q] || pending[alloc_index_q]));

  start_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    start_q |-> inflight[start_index_q]);

  alloc_apart_from_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (alloc_q && start_q) |-> (alloc_index_q != start_index_q));

  write0_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    write0_valid |-> inflight[write0_index]);

  write1_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    write1_valid |-> inflight[write1_index]);

  writes_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (write0_valid && write1_valid) |-> (write0_index != write1_index));

  alloc_apart_from_writes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    alloc_q |-> !((write0_valid && write0_index == alloc_index_q) || (write1_valid && write1_index == alloc_index_q)));

  restart_apart_from_writes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (start_q && restart_q) |-> !((write0_valid && write0_index == start_index_q) || (write1_valid && write1_index == start_index_q)));

  pick_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pick_valid |-> pending[pick_index]);

  pick_hit_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pick_hit == ({127'd0, pick_valid} << pick_index));

  no_read_of_word_being_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (read_enable_q && alloc_q) |-> (read_address_q != alloc_index_q));

endmodule
