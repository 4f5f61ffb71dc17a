// Sparse coherence directory, top level
//
// Requests from the four home agent ports pass the ingress and the request
// crossbar to the slice that their address selects, and the response
// crossbar returns each answer to the request's own port. The recall engine
// collects descriptors and deferred reads from the slices, sends recall
// messages through the two-clock recall queue and takes the link layer's
// acknowledgments from the acknowledgment FIFO.

module dir_top (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,

  // Home agent requests
  input  logic        ha_req0_valid,
  input  logic [63:0] ha_req0_data,
  output logic        ha_req0_ready,
  input  logic        ha_req1_valid,
  input  logic [63:0] ha_req1_data,
  output logic        ha_req1_ready,
  input  logic        ha_req2_valid,
  input  logic [63:0] ha_req2_data,
  output logic        ha_req2_ready,
  input  logic        ha_req3_valid,
  input  logic [63:0] ha_req3_data,
  output logic        ha_req3_ready,

  // Home agent responses
  output logic        ha_rsp0_valid,
  output logic [63:0] ha_rsp0_data,
  input  logic        ha_rsp0_ready,
  output logic        ha_rsp1_valid,
  output logic [63:0] ha_rsp1_data,
  input  logic        ha_rsp1_ready,
  output logic        ha_rsp2_valid,
  output logic [63:0] ha_rsp2_data,
  input  logic        ha_rsp2_ready,
  output logic        ha_rsp3_valid,
  output logic [63:0] ha_rsp3_data,
  input  logic        ha_rsp3_ready,

  // Link layer
  output logic        lk_rcl_valid,
  output logic [63:0] lk_rcl_data,
  input  logic        lk_rcl_credit,
  input  logic        lk_ack_valid,
  input  logic [31:0] lk_ack_data,
  output logic        lk_ack_credit,
  output logic        lk_active,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Resets
  logic       core_reset_n;
  logic       core_link_reset_n;
  logic       link_reset_n;
  logic [3:0] slice_reset_n;

  reset_gen u_reset (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .scan_mode         (scan_mode),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .link_reset_n      (link_reset_n),
    .slice_reset_n     (slice_reset_n)
  );

  // Port bundles
  logic [3:0]       ha_req_valid;
  logic [3:0][63:0] ha_req_data;
  logic [3:0]       ha_req_ready;
  logic [3:0]       ha_rsp_valid;
  logic [3:0][63:0] ha_rsp_data;
  logic [3:0]       ha_rsp_ready;

  assign ha_req_valid = {ha_req3_valid, ha_req2_valid, ha_req1_valid, ha_req0_valid};
  assign ha_req_data = {ha_req3_data, ha_req2_data, ha_req1_data, ha_req0_data};
  assign ha_req0_ready = ha_req_ready[0];
  assign ha_req1_ready = ha_req_ready[1];
  assign ha_req2_ready = ha_req_ready[2];
  assign ha_req3_ready = ha_req_ready[3];

  assign ha_rsp0_valid = ha_rsp_valid[0];
  assign ha_rsp1_valid = ha_rsp_valid[1];
  assign ha_rsp2_valid = ha_rsp_valid[2];
  assign ha_rsp3_valid = ha_rsp_valid[3];
  assign ha_rsp0_data = ha_rsp_data[0];
  assign ha_rsp1_data = ha_rsp_data[1];
  assign ha_rsp2_data = ha_rsp_data[2];
  assign ha_rsp3_data = ha_rsp_data[3];
  assign ha_rsp_ready = {ha_rsp3_ready, ha_rsp2_ready, ha_rsp1_ready, ha_rsp0_ready};

  // Slice ports
  logic [3:0]       req_valid;
  logic [3:0][63:0] req_data;
  logic [3:0][1:0]  req_port;
  logic [3:0]       req_policy;
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_data;
  logic [3:0][1:0]  rsp_port;
  logic [3:0]       rsp_ready;
  logic [3:0]       rcl_valid;
  logic [3:0][73:0] rcl_data;
  logic [3:0]       rcl_ready;
  logic [3:0]       def_valid;
  logic [3:0][71:0] def_data;
  logic [3:0]       def_policy;
  logic [3:0]       def_ready;
  logic [3:0]       cpl_valid;
  logic [3:0][72:0] cpl_data;
  logic [3:0]       cpl_ready;

  // Ingress
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_policy;
  logic [3:0]       head_pop;

  dir_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .ha_req_valid (ha_req_valid),
    .ha_req_data  (ha_req_data),
    .ha_req_ready (ha_req_ready),
    .slice_ready  (req_ready),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_policy  (head_policy),
    .head_pop     (head_pop)
  );

  // Request crossbar
  req_crossbar u_req_crossbar (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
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

  // Slices
  dir_slice u_slice0 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .req_valid  (req_valid[0]),
    .req_data   (req_data[0]),
    .req_port   (req_port[0]),
    .req_policy (req_policy[0]),
    .req_ready  (req_ready[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_data   (rsp_data[0]),
    .rsp_port   (rsp_port[0]),
    .rsp_ready  (rsp_ready[0]),
    .rcl_valid  (rcl_valid[0]),
    .rcl_data   (rcl_data[0]),
    .rcl_ready  (rcl_ready[0]),
    .def_valid  (def_valid[0]),
    .def_data   (def_data[0]),
    .def_policy (def_policy[0]),
    .def_ready  (def_ready[0]),
    .cpl_valid  (cpl_valid[0]),
    .cpl_data   (cpl_data[0]),
    .cpl_ready  (cpl_ready[0])
  );

  dir_slice u_slice1 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .req_valid  (req_valid[1]),
    .req_data   (req_data[1]),
    .req_port   (req_port[1]),
    .req_policy (req_policy[1]),
    .req_ready  (req_ready[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_data   (rsp_data[1]),
    .rsp_port   (rsp_port[1]),
    .rsp_ready  (rsp_ready[1]),
    .rcl_valid  (rcl_valid[1]),
    .rcl_data   (rcl_data[1]),
    .rcl_ready  (rcl_ready[1]),
    .def_valid  (def_valid[1]),
    .def_data   (def_data[1]),
    .def_policy (def_policy[1]),
    .def_ready  (def_ready[1]),
    .cpl_valid  (cpl_valid[1]),
    .cpl_data   (cpl_data[1]),
    .cpl_ready  (cpl_ready[1])
  );

  dir_slice u_slice2 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .req_valid  (req_valid[2]),
    .req_data   (req_data[2]),
    .req_port   (req_port[2]),
    .req_policy (req_policy[2]),
    .req_ready  (req_ready[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_data   (rsp_data[2]),
    .rsp_port   (rsp_port[2]),
    .rsp_ready  (rsp_ready[2]),
    .rcl_valid  (rcl_valid[2]),
    .rcl_data   (rcl_data[2]),
    .rcl_ready  (rcl_ready[2]),
    .def_valid  (def_valid[2]),
    .def_data   (def_data[2]),
    .def_policy (def_policy[2]),
    .def_ready  (def_ready[2]),
    .cpl_valid  (cpl_valid[2]),
    .cpl_data   (cpl_data[2]),
    .cpl_ready  (cpl_ready[2])
  );

  dir_slice u_slice3 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .req_valid  (req_valid[3]),
    .req_data   (req_data[3]),
    .req_port   (req_port[3]),
    .req_policy (req_policy[3]),
    .req_ready  (req_ready[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_data   (rsp_data[3]),
    .rsp_port   (rsp_port[3]),
    .rsp_ready  (rsp_ready[3]),
    .rcl_valid  (rcl_valid[3]),
    .rcl_data   (rcl_data[3]),
    .rcl_ready  (rcl_ready[3]),
    .def_valid  (def_valid[3]),
    .def_data   (def_data[3]),
    .def_policy (def_policy[3]),
    .def_ready  (def_ready[3]),
    .cpl_valid  (cpl_valid[3]),
    .cpl_data   (cpl_data[3]),
    .cpl_ready  (cpl_ready[3])
  );

  // The top's own chains on core_clk (16 to 18) and link_clk (19) are
  // stitched by the scan insertion step, which replaces these ties.
  assign scan_out[19:16] = '0;

  // Response crossbar
  rsp_crossbar u_rsp_crossbar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_port     (rsp_port),
    .rsp_ready    (rsp_ready),
    .ha_rsp_valid (ha_rsp_valid),
    .ha_rsp_data  (ha_rsp_data),
    .ha_rsp_ready (ha_rsp_ready)
  );

  // Recall engine
  logic        link_up;
  logic        rq_valid;
  logic [63:0] rq_data;
  logic        rq_ready;
  logic        ack_valid;
  logic [31:0] ack_data;
  logic        ack_ready;

  recall_engine u_engine (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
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

  // Link crossings
  logic       link_active;
  logic [4:0] read_gray_link;

  recall_queue u_recall_queue (
    .core_clk          (core_clk),
    .core_link_reset_n (core_link_reset_n),
    .rq_valid          (rq_valid),
    .rq_data           (rq_data),
    .rq_ready          (rq_ready),
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_active       (link_active),
    .lk_rcl_valid      (lk_rcl_valid),
    .lk_rcl_data       (lk_rcl_data),
    .lk_rcl_credit     (lk_rcl_credit)
  );

  ack_fifo u_ack_fifo (
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_active       (link_active),
    .scan_en           (scan_en),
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
    .lk_active         (link_active),
    .lk_ack_credit     (lk_ack_credit),
    .core_clk          (core_clk),
    .core_link_reset_n (core_link_reset_n),
    .link_up           (link_up)
  );

  assign lk_active = link_active;

endmodule
