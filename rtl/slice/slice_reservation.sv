// Retry reservation of the slice: one line and one requester
//
// A write retried behind a busy line, or a miss retried for want of a way,
// takes the reservation when none is held. While it is held, other requests
// may not start a recall on the line or take a way in its set, so the retried
// request finds them on its resend. We compare the reserved line with the
// lookup in its read cycle and register the result, so the decision cycle
// only sees three more flags.
module slice_reservation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] read_request,
  input  logic        decision_valid,
  input  logic [63:0] decision_request,
  input  logic        take,
  input  logic        clear,
  output logic        held,
  output logic        own,
  output logic        line_other,
  output logic        set_other,
  output logic [31:0] line,
  output logic [5:0]  requester
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic [11:0] age;
  logic        expire;

  assign expire = &age;

  // The line and requester load at every decision while nothing is held, so
  // that take drives the held bit alone. Their value counts only while held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= '0;
      requester <= '0;
    end else if (decision_valid && !held) begin
      line <= decision_request[59:28];
      requester <= decision_request[25:20];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (held) begin
      held <= ~clear & ~expire;
    end else begin
      held <= take;
    end
  end

  // age since the reservation was taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (held) begin
      age <= age + 12'd1;
    end else begin
      age <= '0;
    end
  end

  // read cycle compare
  // Only a decision cycle can take or release the reservation, and a lookup's
  // decision cycle follows its read cycle directly, so whether the
  // reservation is held in the decision cycle is known in the read cycle: it
  // is held now and does not expire at this edge. The flags go straight from
  // flops into the decision.
  logic held_next;
  logic line_equal;
  logic set_equal;
  logic requester_equal;

  assign held_next = held & ~expire;
  assign line_equal = read_request[59:28] == line;
  assign set_equal = read_request[35:28] == line[7:0];
  assign requester_equal = read_request[25:20] == requester;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own <= 1'b0;
      line_other <= 1'b0;
      set_other <= 1'b0;
    end else begin
      own <= held_next & line_equal & requester_equal;
      line_other <= held_next & line_equal & ~requester_equal;
      set_other <= held_next & set_equal & ~(line_equal & requester_equal);
    end
  end

  // reservation invariants
  property take_only_when_free;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) take |-> !held;
  endproperty
  assert property (take_only_when_free);

  property taken_with_zero_age;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) $rose(held) |-> age == 12'd0;
  endproperty
  assert property (taken_with_zero_age);

  property expires_after_4096_cycles;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (held && expire) |=> !held;
  endproperty
  assert property (expires_after_4096_cycles);

  property reserved_line_stable;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) held |=> $stable(line) && $stable(requester);
  endproperty
  assert property (reserved_line_stable);

  property clear_only_own;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) clear |-> own;
  endproperty
  assert property (clear_only_own);

endmodule
