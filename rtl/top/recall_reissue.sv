// Walk over the recalls that issue from the context memory
//
// A pointer steps over the indices and reads the context of each recall that
// the walk owns back into a one-entry buffer, from which the issue unit sends
// its messages. The walk owns a recall in flight that has sent no message and
// is not in the queue of new recalls, which is one that found the queue full
// or the link down. After a link rise, if any recall in flight had sent
// messages, one sweep from index 0 sends those again first (re-issue mode),
// and the others follow once it is over.

module recall_reissue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             link_ok,
  input  logic             link_rise,
  input  logic [127:0]     inflight,
  input  logic [127:0]     sent,

  // Recalls that are not the walk's: those in the queue of new recalls and
  // one whose sent bit is set at the next edge
  input  logic [1:0]       queued_valid,
  input  logic [1:0][6:0]  queued_index,
  input  logic             sent_valid,
  input  logic [6:0]       sent_index,

  // Context read port
  output logic             read_request,
  output logic [6:0]       read_index,
  input  logic             read_grant,
  input  logic             return_valid,
  input  logic [6:0]       return_index,
  input  logic             return_kind,
  input  logic [63:3]      return_context,

  // Buffer for the issue unit
  output logic             reissue_mode,
  output logic             buffer_valid,
  output logic             buffer_valid_next,
  output logic [6:0]       buffer_index,
  output logic             buffer_kind,
  output logic [63:3]      buffer_context,
  input  logic             buffer_taken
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
  logic       granted;
  logic [6:0] pointer;
  logic       elsewhere;
  logic       hit;
  logic       advance;
  logic       buffer_load;
  logic       buffer_clk;

  // Walk over the indices: in re-issue mode only the sweep's recalls that
  // had sent messages, otherwise every recall the walk owns
  assign elsewhere = (queued_valid[0] & (queued_index[0] == pointer))
                   | (queued_valid[1] & (queued_index[1] == pointer))
                   | (sent_valid & (sent_index == pointer));
  assign hit = inflight[pointer] & (reissue_mode ? (scanning & sent[pointer]) : (~sent[pointer] & ~elsewhere));
  assign read_request = link_ok & hit & ~outstanding & ~buffer_valid;
  assign read_index = pointer;

  // The pointer leaves a hit in the cycle after its grant, which keeps the
  // read port's arbitration off the pointer's own path
  assign advance = link_ok & (~hit | granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_mode <= 1'b0;
      scanning <= 1'b0;
      outstanding <= 1'b0;
      granted <= 1'b0;
      pointer <= 7'd0;
    end
    else if (link_rise) begin
      reissue_mode <= |(inflight & sent);
      scanning <= |(inflight & sent);
      outstanding <= 1'b0;
      granted <= 1'b0;
      pointer <= 7'd0;
    end
    else if (!link_ok) begin
      reissue_mode <= 1'b0;
      scanning <= 1'b0;
      outstanding <= 1'b0;
      granted <= 1'b0;
    end
    else begin
      granted <= read_grant;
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
  assign buffer_load = return_valid & link_ok;
  assign buffer_valid_next = link_ok & (buffer_load | (buffer_valid & ~buffer_taken));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end
    else begin
      buffer_valid <= buffer_valid_next;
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

  sent_again_in_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (read_request && reissue_mode) |-> sent[read_index]);

endmodule
