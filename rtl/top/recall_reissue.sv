// Re-issue of the recalls in flight after a link reset
//
// On each rising edge of the link the engine enters re-issue mode if any
// recall is in flight. A pointer walks the 128 indices in order; for each
// index in flight it reads the context back from the context memory into a
// one-entry buffer, from which the issue unit sends every message again.
// New recalls issue again once the walk is over and the buffer is empty.

module recall_reissue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          link_ok,
  input  logic          link_rise,
  input  logic [127:0]  inflight,

  // Context read port
  output logic          read_request,
  output logic [6:0]    read_index,
  input  logic          read_grant,
  input  logic          return_valid,
  input  logic [6:0]    return_index,
  input  logic          return_kind,
  input  logic [63:0]   return_context,

  // Buffer for the issue unit
  output logic          reissue_mode,
  output logic          buffer_valid,
  output logic [6:0]    buffer_index,
  output logic          buffer_kind,
  output logic [63:0]   buffer_context,
  input  logic          buffer_taken
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic       scanning;
  logic       outstanding;
  logic [6:0] pointer;
  logic       hit;
  logic       advance;
  logic       buffer_load;
  logic       buffer_clk;

  // Walk over the indices
  assign hit = inflight[pointer];
  assign read_request = scanning & hit & ~outstanding & ~buffer_valid;
  assign read_index = pointer;
  assign advance = scanning & (~hit | read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_mode <= 1'b0;
      scanning <= 1'b0;
      outstanding <= 1'b0;
      pointer <= 7'd0;
    end
    else if (link_rise) begin
      reissue_mode <= |inflight;
      scanning <= |inflight;
      outstanding <= 1'b0;
      pointer <= 7'd0;
    end
    else if (!link_ok) begin
      reissue_mode <= 1'b0;
      scanning <= 1'b0;
      outstanding <= 1'b0;
    end
    else begin
      if (advance) begin
        pointer <= pointer + 7'd1;
      end
      if (advance && pointer == 7'd127) begin
        scanning <= 1'b0;
      end
      if (read_grant) begin
        outstanding <= 1'b1;
      end
      else if (return_valid) begin
        outstanding <= 1'b0;
      end
      if (reissue_mode && !scanning && !outstanding && !buffer_valid) begin
        reissue_mode <= 1'b0;
      end
    end
  end

  // Buffer
  assign buffer_load = return_valid & reissue_mode;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_ok || link_rise) begin
      buffer_valid <= 1'b0;
    end
    else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end
    else if (buffer_taken) begin
      buffer_valid <= 1'b0;
    end
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_index <= return_index;
    buffer_kind <= return_kind;
    buffer_context <= return_context;
  end

  // Checks
  return_only_when_asked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on || !link_ok)
    return_valid |-> outstanding);

  buffer_taken_only_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    buffer_taken |-> buffer_valid);

  request_is_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    read_request |-> inflight[read_index]);

endmodule
