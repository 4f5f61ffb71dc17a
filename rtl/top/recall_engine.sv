// Recall engine shared by the four directory slices
//
// The engine takes one recall descriptor and one deferred read or done a
// cycle, issues one recall message a cycle into the recall queue, counts the
// acknowledgments against each recall index and sends completions and
// replays back to the slices. A recall index is {slice, local index}; its
// context word is in the context memory and its changing state in flops. On
// each rising edge of link_up every recall in flight is issued again with its
// epoch toggled, ahead of new descriptors.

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
  logic        head_valid;
  logic [73:0] head_entry;
  logic        head_pop;
  logic        deferred_valid;
  logic [1:0]  deferred_slice;
  logic [71:0] deferred_data;

  recall_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rcl_valid      (rcl_valid),
    .rcl_data       (rcl_data),
    .rcl_ready      (rcl_ready),
    .def_valid      (def_valid),
    .def_data       (def_data),
    .def_ready      (def_ready),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_pop       (head_pop),
    .deferred_valid (deferred_valid),
    .deferred_slice (deferred_slice),
    .deferred_data  (deferred_data)
  );

  // Issue
  logic               reissue_mode;
  logic               buffer_valid;
  logic [6:0]         buffer_index;
  logic               buffer_kind;
  logic [63:0]        buffer_context;
  logic               buffer_taken;
  logic [127:0]       inflight;
  logic [127:0]       pending;
  logic [127:0]       epoch;
  logic [127:0][6:0]  owed;
  logic               alloc_valid;
  logic               alloc_empty;
  logic               restart_valid;
  logic [6:0]         start_index;
  logic               start_kind;
  logic [1:0]         start_source;
  logic [6:0]         start_recipients;
  logic [63:0]        start_context;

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
    .buffer_index      (buffer_index),
    .buffer_kind       (buffer_kind),
    .buffer_context    (buffer_context),
    .buffer_taken      (buffer_taken),
    .epoch             (epoch),
    .alloc_valid       (alloc_valid),
    .alloc_empty       (alloc_empty),
    .restart_valid     (restart_valid),
    .start_index       (start_index),
    .start_kind        (start_kind),
    .start_source      (start_source),
    .start_recipients  (start_recipients),
    .start_context     (start_context),
    .rq_valid          (rq_valid),
    .rq_data           (rq_data),
    .rq_ready          (rq_ready)
  );

  // Re-issue after a link reset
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
    .read_request      (reissue_request),
    .read_index        (reissue_index),
    .read_grant        (reissue_grant),
    .return_valid      (return_valid & return_reissue),
    .return_index      (return_index),
    .return_kind       (return_kind),
    .return_context    (return_context),
    .reissue_mode      (reissue_mode),
    .buffer_valid      (buffer_valid),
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
    .restart_valid    (restart_valid),
    .start_index      (start_index),
    .start_kind       (start_kind),
    .start_source     (start_source),
    .start_recipients (start_recipients),
    .start_context    (start_context),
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
    .owed             (owed),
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
