// Recall engine shared by the four directory slices
//
// The engine takes one recall descriptor and one deferred read or done a
// cycle and never holds a slice back: each descriptor owns its recall index,
// so its context is written at once. One recall message a cycle goes into
// the recall queue, straight from the descriptor while the queue of new
// recalls and the link allow, and otherwise from the context memory through
// a walk, which after each link rise also sends again every recall that had
// sent messages. Acknowledgments are counted against each recall index, and
// completions and replays go back to the slices.

module recall_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              link_up,
  input  logic [3:0]        rcl_valid,
  input  logic [3:0][73:0]  rcl_data,
  output logic [3:0]        rcl_ready,
  input  logic [3:0]        def_valid,
  input  logic [3:0][71:0]  def_data,
  input  logic [3:0]        def_policy,
  output logic [3:0]        def_ready,
  output logic [3:0]        cpl_valid,
  output logic [3:0][72:0]  cpl_data,
  input  logic [3:0]        cpl_ready,
  output logic              rq_valid,
  output logic [63:0]       rq_data,
  input  logic              rq_ready,
  input  logic              ack_valid,
  input  logic [31:0]       ack_data,
  output logic              ack_ready
);

  // Link state
  logic link_ok;
  logic link_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ok <= 1'b0;
    end
    else begin
      link_ok <= link_up;
    end
  end

  assign link_rise = link_up & ~link_ok;

  // Intake
  logic        alloc_valid;
  logic        alloc_empty;
  logic [6:0]  alloc_index;
  logic        alloc_kind;
  logic [1:0]  alloc_source;
  logic [63:0] alloc_context;
  logic        head_valid;
  logic [68:0] head_entry;
  logic        head_pop;
  logic [1:0]       queued_valid;
  logic [1:0][6:0]  queued_index;
  logic        deferred_valid;
  logic [1:0]  deferred_slice;
  logic [71:0] deferred_data;
  logic        deferred_policy;

  recall_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .link_ok          (link_ok),
    .rcl_valid        (rcl_valid),
    .rcl_data         (rcl_data),
    .rcl_ready        (rcl_ready),
    .def_valid        (def_valid),
    .def_data         (def_data),
    .def_policy       (def_policy),
    .def_ready        (def_ready),
    .alloc_valid      (alloc_valid),
    .alloc_empty      (alloc_empty),
    .alloc_index      (alloc_index),
    .alloc_kind       (alloc_kind),
    .alloc_source     (alloc_source),
    .alloc_context    (alloc_context),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (head_pop),
    .queued_valid     (queued_valid),
    .queued_index     (queued_index),
    .deferred_valid   (deferred_valid),
    .deferred_slice   (deferred_slice),
    .deferred_data    (deferred_data),
    .deferred_policy  (deferred_policy)
  );

  // Issue
  logic               reissue_mode;
  logic               buffer_valid;
  logic               buffer_valid_next;
  logic [6:0]         buffer_index;
  logic               buffer_kind;
  logic [63:3]        buffer_context;
  logic               buffer_taken;
  logic [127:0]       inflight;
  logic [127:0]       pending;
  logic [127:0]       epoch;
  logic [127:0]       sent;
  logic               sent_valid;
  logic [6:0]         sent_index;
  logic [127:0][6:0]  owed;
  logic               start_valid;
  logic               start_restart;
  logic [6:0]         start_index;
  logic [6:0]         start_recipients;

  recall_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .link_ok           (link_ok),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .head_pop          (head_pop),
    .reissue_mode      (reissue_mode),
    .buffer_valid      (buffer_valid),
    .buffer_valid_next (buffer_valid_next),
    .buffer_index      (buffer_index),
    .buffer_kind       (buffer_kind),
    .buffer_context    (buffer_context),
    .buffer_taken      (buffer_taken),
    .epoch             (epoch),
    .start_valid       (start_valid),
    .start_restart     (start_restart),
    .start_index       (start_index),
    .start_recipients  (start_recipients),
    .rq_valid          (rq_valid),
    .rq_data           (rq_data),
    .rq_ready          (rq_ready)
  );

  // Walk over the recalls that issue from the context memory
  logic        reissue_request;
  logic [6:0]  reissue_index;
  logic        reissue_grant;
  logic        return_valid;
  logic        return_reissue;
  logic [6:0]  return_index;
  logic        return_kind;
  logic [1:0]  return_source;
  logic [63:0] return_context;

  recall_reissue u_reissue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .link_ok           (link_ok),
    .link_rise         (link_rise),
    .inflight          (inflight),
    .sent              (sent),
    .queued_valid      (queued_valid),
    .queued_index      (queued_index),
    .sent_valid        (sent_valid),
    .sent_index        (sent_index),
    .read_request      (reissue_request),
    .read_index        (reissue_index),
    .read_grant        (reissue_grant),
    .return_valid      (return_valid & return_reissue),
    .return_index      (return_index),
    .return_kind       (return_kind),
    .return_context    (return_context[63:3]),
    .reissue_mode      (reissue_mode),
    .buffer_valid      (buffer_valid),
    .buffer_valid_next (buffer_valid_next),
    .buffer_index      (buffer_index),
    .buffer_kind       (buffer_kind),
    .buffer_context    (buffer_context),
    .buffer_taken      (buffer_taken)
  );

  // Acknowledgments
  logic       write0_valid;
  logic [6:0] write0_index;
  logic [6:0] write0_owed;
  logic       write0_done;
  logic       write1_valid;
  logic [6:0] write1_index;
  logic [6:0] write1_owed;
  logic       write1_done;

  recall_ack u_ack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_rise    (link_rise),
    .ack_valid    (ack_valid),
    .ack_data     (ack_data),
    .ack_ready    (ack_ready),
    .inflight     (inflight),
    .epoch        (epoch),
    .owed         (owed),
    .write0_valid (write0_valid),
    .write0_index (write0_index),
    .write0_owed  (write0_owed),
    .write0_done  (write0_done),
    .write1_valid (write1_valid),
    .write1_index (write1_index),
    .write1_owed  (write1_owed),
    .write1_done  (write1_done)
  );

  // Contexts
  logic       completion_pick_valid;
  logic [1:0] completion_pick_slice;
  logic [6:0] completion_pick_index;
  logic [127:0] completion_pick_hit;

  recall_context u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .link_rise        (link_rise),
    .alloc_valid      (alloc_valid),
    .alloc_empty      (alloc_empty),
    .alloc_index      (alloc_index),
    .alloc_kind       (alloc_kind),
    .alloc_source     (alloc_source),
    .alloc_context    (alloc_context),
    .start_valid      (start_valid),
    .start_restart    (start_restart),
    .start_index      (start_index),
    .start_recipients (start_recipients),
    .write0_valid     (write0_valid),
    .write0_index     (write0_index),
    .write0_owed      (write0_owed),
    .write0_done      (write0_done),
    .write1_valid     (write1_valid),
    .write1_index     (write1_index),
    .write1_owed      (write1_owed),
    .write1_done      (write1_done),
    .pick_valid       (completion_pick_valid),
    .pick_index       (completion_pick_index),
    .pick_hit         (completion_pick_hit),
    .reissue_request  (reissue_request),
    .reissue_index    (reissue_index),
    .reissue_grant    (reissue_grant),
    .inflight         (inflight),
    .pending          (pending),
    .epoch            (epoch),
    .sent             (sent),
    .owed             (owed),
    .sent_valid       (sent_valid),
    .sent_index       (sent_index),
    .return_valid     (return_valid),
    .return_reissue   (return_reissue),
    .return_index     (return_index),
    .return_kind      (return_kind),
    .return_source    (return_source),
    .return_context   (return_context)
  );

  // Completions
  logic [3:0] credit_ok;
  logic       completion_hold;

  recall_complete u_complete (
    .clk        (clk),
    .rst_n      (rst_n),
    .pending    (pending),
    .credit_ok  (credit_ok),
    .hold       (completion_hold),
    .pick_valid (completion_pick_valid),
    .pick_slice (completion_pick_slice),
    .pick_index (completion_pick_index),
    .pick_hit   (completion_pick_hit)
  );

  // Completion message: an eviction returns only its line
  logic        completion_valid;
  logic [72:0] completion_data;

  assign completion_valid = return_valid & ~return_reissue;

  always_comb begin
    if (!return_kind) begin
      completion_data = {2'd2, return_index[4:0], return_context, return_source};
    end
    else begin
      completion_data = {2'd3, return_index[4:0], return_context[63:32], 32'd0, 2'd0};
    end
  end

  // Deferred reads and replays
  logic        replay_pick_valid;
  logic [1:0]  replay_pick_slice;
  logic        replay_valid;
  logic [1:0]  replay_slice;
  logic [72:0] replay_data;

  recall_deferred u_deferred (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .deferred_valid        (deferred_valid),
    .deferred_slice        (deferred_slice),
    .deferred_data         (deferred_data),
    .deferred_policy       (deferred_policy),
    .credit_ok             (credit_ok),
    .completion_pick_valid (completion_pick_valid),
    .completion_hold       (completion_hold),
    .pick_valid            (replay_pick_valid),
    .pick_slice            (replay_pick_slice),
    .replay_valid          (replay_valid),
    .replay_slice          (replay_slice),
    .replay_data           (replay_data)
  );

  // Slice queues
  recall_return u_return (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .completion_pick_valid (completion_pick_valid),
    .completion_pick_slice (completion_pick_slice),
    .replay_pick_valid     (replay_pick_valid),
    .replay_pick_slice     (replay_pick_slice),
    .credit_ok             (credit_ok),
    .completion_valid      (completion_valid),
    .completion_slice      (return_index[6:5]),
    .completion_data       (completion_data),
    .replay_valid          (replay_valid),
    .replay_slice          (replay_slice),
    .replay_data           (replay_data),
    .cpl_valid             (cpl_valid),
    .cpl_data              (cpl_data),
    .cpl_ready             (cpl_ready)
  );

endmodule
