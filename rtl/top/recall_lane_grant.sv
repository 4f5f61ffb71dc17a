// Registered one-hot ready of one engine intake lane, round-robin over the slices
//
// The ready for the next cycle is chosen from the slices that wait now, so
// that the ready outputs come straight from flops. The slice just served has
// the lowest priority. With nobody waiting, the next slice in turn gets the
// ready, so that a descriptor that appears then is taken at once.

module recall_lane_grant (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] valid,
  input  logic       allow,
  output logic [3:0] ready,
  output logic       take,
  output logic [1:0] take_slice
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic [1:0] last_slice;
  logic [3:0] waiting;
  logic [3:0] grant_next;
  logic [1:0] candidate;
  logic       found;

  // Transfer of this cycle
  assign take = |(valid & ready);
  assign take_slice = {ready[3] | ready[2], ready[3] | ready[1]};

  // Rotating priority after the slice served last; the slice with the
  // ready now is left out, since its next descriptor is not known yet
  assign waiting = valid & ~ready;

  always_comb begin
    found = 1'b0;
    candidate = last_slice + 2'd1;
    for (int step = 1; step <= 4; step++) begin
      if (!found && waiting[2'(last_slice + 2'(step))]) begin
        found = 1'b1;
        candidate = 2'(last_slice + 2'(step));
      end
    end
    grant_next = 4'b0001 << candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 4'b0000;
      last_slice <= 2'd3;
    end
    else begin
      ready <= allow ? grant_next : 4'b0000;
      if (take) begin
        last_slice <= take_slice;
      end
    end
  end

  // Checks
  one_ready_at_most: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0(ready));

endmodule
