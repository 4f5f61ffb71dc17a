// Completion picker of the recall engine
//
// Each slice keeps a registered candidate among its indices whose recall
// waits for completion, found round-robin from the index after its last
// pick. One candidate a cycle is picked, round-robin over the slices whose
// completion queue has a free place. A slice picked in one cycle is skipped
// in the next, because its candidate was found before the pick cleared it.
// The picker stands aside for one cycle when the replay picker asks.

module recall_complete (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [127:0]  pending,
  input  logic [3:0]    credit_ok,
  input  logic          hold,
  output logic          pick_valid,
  output logic [1:0]    pick_slice,
  output logic [6:0]    pick_index,
  output logic [127:0]  pick_hit
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic [3:0]      candidate_valid;
  logic [3:0][4:0] candidate_index;
  logic [3:0][31:0] start_mask;
  logic [3:0]      eligible;
  logic [1:0]      last_slice;

  // Slice choice
  always_comb begin
    eligible = candidate_valid & credit_ok & {4{~hold}};
    pick_valid = 1'b0;
    pick_slice = last_slice + 2'd1;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_valid && eligible[2'(last_slice + 2'(step))]) begin
        pick_valid = 1'b1;
        pick_slice = 2'(last_slice + 2'(step));
      end
    end
    pick_index = {pick_slice, candidate_index[pick_slice]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'd3;
    end
    else if (pick_valid) begin
      last_slice <= pick_slice;
    end
  end

  // Candidate of each slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [31:0] waiting;
    logic [31:0] upper;
    logic [4:0]  first_upper;
    logic [4:0]  first_any;
    logic        found_upper;
    logic        picked;

    assign waiting = pending[32 * slice +: 32];
    assign upper = waiting & start_mask[slice];
    assign picked = pick_valid & (pick_slice == 2'(slice));

    // The candidate's own bit, decoded from its register ahead of the pick
    assign pick_hit[32 * slice +: 32] = {32{picked}} & (32'd1 << candidate_index[slice]);

    always_comb begin
      found_upper = 1'b0;
      first_upper = 5'd0;
      for (int index = 0; index < 32; index++) begin
        if (!found_upper && upper[index]) begin
          found_upper = 1'b1;
          first_upper = 5'(index);
        end
      end
      first_any = 5'd0;
      for (int index = 31; index >= 0; index--) begin
        if (waiting[index]) begin
          first_any = 5'(index);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[slice] <= 1'b0;
        start_mask[slice] <= {32{1'b1}};
      end
      else begin
        candidate_valid[slice] <= (|waiting) & ~picked;
        if (picked) begin
          start_mask[slice] <= ({32{1'b1}} << candidate_index[slice]) << 1;
        end
      end
    end

    always_ff @(posedge clk) begin
      candidate_index[slice] <= found_upper ? first_upper : first_any;
    end
  end

  // Checks
  picked_index_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pick_valid |-> pending[pick_index]);

endmodule
