// Deferred reads of the recall engine
//
// Each slice owns 16 places of the deferred memory, which holds the request,
// and the index, source port and region policy of each place sit in flops
// beside an age matrix per slice. A done marks every read then deferred on its index as
// releasing, and the oldest releasing place of a slice is replayed first, so
// that reads leave in order of deferral. Replays are picked in the cycles in
// which the completion picker picks nothing, and a replay that loses a cycle
// makes that picker stand aside in the next one.

module recall_deferred (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Deferred read or done from the intake
  input  logic        deferred_valid,
  input  logic [1:0]  deferred_slice,
  input  logic [71:0] deferred_data,
  input  logic        deferred_policy,

  // Completion queue places and the completion pick
  input  logic [3:0]  credit_ok,
  input  logic        completion_pick_valid,
  output logic        completion_hold,

  // Replay pick and replay
  output logic        pick_valid,
  output logic [1:0]  pick_slice,
  output logic        replay_valid,
  output logic [1:0]  replay_slice,
  output logic [72:0] replay_data
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // Place state
  logic [63:0]      place_valid;
  logic [63:0]      place_releasing;
  logic [63:0][4:0] place_index;
  logic [63:0][1:0] place_source;
  logic [63:0]      place_policy;

  // Intake decode
  logic        is_deferral;
  logic        is_done;
  logic [4:0]  local_index;
  logic [3:0]  place;
  logic        place_found;
  logic [3:0][3:0] free_place;
  logic [3:0]      free_found;
  logic        alloc;
  logic [5:0]  alloc_place;
  logic [63:0] alloc_hit;
  logic [63:0] done_hit;
  logic [63:0] pick_hit;

  assign is_deferral = deferred_valid & ~deferred_data[71];
  assign is_done = deferred_valid & deferred_data[71];
  assign local_index = deferred_data[70:66];
  assign place = free_place[deferred_slice];
  assign place_found = free_found[deferred_slice];

  assign alloc = is_deferral & place_found;
  assign alloc_place = {deferred_slice, place};
  assign alloc_hit = alloc ? (64'd1 << alloc_place) : '0;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      done_hit[index] = is_done & (deferred_slice == 2'(index / 16)) & place_valid[index] & (place_index[index] == local_index);
    end
  end

  // Valid and releasing bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      place_releasing <= '0;
    end
    else begin
      place_valid <= (place_valid | alloc_hit) & ~pick_hit;
      place_releasing <= (place_releasing | done_hit) & ~pick_hit;
    end
  end

  // Lowest free place of each slice for the next cycle. A place freed by a
  // pick counts from the cycle after, which is early enough, because the
  // slice counts it free only when the replay reaches it.
  for (genvar slice = 0; slice < 4; slice++) begin : g_free
    logic [15:0] free;

    assign free = ~(place_valid[16 * slice +: 16] | alloc_hit[16 * slice +: 16]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_found[slice] <= 1'b1;
        free_place[slice] <= 4'd0;
      end
      else begin
        free_found[slice] <= |free;
        free_place[slice] <= 4'd0;
        for (int index = 15; index >= 0; index--) begin
          if (free[index]) begin
            free_place[slice] <= 4'(index);
          end
        end
      end
    end
  end

  // Index, source port and policy, one gated bank per place
  for (genvar index = 0; index < 64; index++) begin : g_place
    logic       bank_clk;
    logic [4:0] index_q;
    logic [1:0] source_q;
    logic       policy_q;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (alloc_hit[index]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      index_q <= local_index;
      source_q <= deferred_data[1:0];
      policy_q <= deferred_policy;
    end

    assign place_index[index] = index_q;
    assign place_source[index] = source_q;
    assign place_policy[index] = policy_q;
  end

  // Deferred memory write, registered in front of the macro
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end
    else begin
      write_enable_q <= alloc;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= alloc_place;
    write_data_q <= deferred_data[65:2];
  end

  // Age matrix and candidate of each slice
  logic [3:0]      candidate_valid;
  logic [3:0][3:0] candidate_place;
  logic [3:0][1:0] candidate_source;
  logic [3:0]      candidate_policy;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [15:0][15:0] older;
    logic [15:0]      releasing;
    logic [15:0]      oldest;
    logic [3:0]       oldest_place;
    logic             picked;
    logic             age_clk;
    logic             age_update;

    assign age_update = alloc & (deferred_slice == 2'(slice));

    clock_gate u_age_gate (
      .clk         (clk),
      .enable      (age_update),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    // Flop (row, column) for row < column is set when place row is older
    for (genvar row = 0; row < 16; row++) begin : g_row
      for (genvar column = 0; column < 16; column++) begin : g_column
        if (column > row) begin : g_pair
          logic row_older;

          always_ff @(posedge age_clk) begin
            if (place == 4'(column)) begin
              row_older <= 1'b1;
            end
            else if (place == 4'(row)) begin
              row_older <= 1'b0;
            end
          end

          assign older[row][column] = row_older;
          assign older[column][row] = ~row_older;
        end
        else if (column == row) begin : g_self
          assign older[row][column] = 1'b0;
        end
      end
    end

    // Oldest releasing place
    assign releasing = place_releasing[16 * slice +: 16];

    logic [15:0] blocked;

    always_comb begin
      for (int index = 0; index < 16; index++) begin
        blocked[index] = 1'b0;
        for (int other = 0; other < 16; other++) begin
          blocked[index] = blocked[index] | (releasing[other] & older[other][index]);
        end
        oldest[index] = releasing[index] & ~blocked[index];
      end
      oldest_place = 4'd0;
      for (int index = 0; index < 16; index++) begin
        if (oldest[index]) begin
          oldest_place = oldest_place | 4'(index);
        end
      end
    end

    assign picked = pick_valid & (pick_slice == 2'(slice));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[slice] <= 1'b0;
      end
      else begin
        candidate_valid[slice] <= (|releasing) & ~picked;
      end
    end

    always_ff @(posedge clk) begin
      candidate_place[slice] <= oldest_place;
      candidate_source[slice] <= place_source[16 * slice + 32'(oldest_place)];
      candidate_policy[slice] <= place_policy[16 * slice + 32'(oldest_place)];
    end

    // Deferral order: no older read of the same index is left behind
    logic [15:0] left_behind;

    always_comb begin
      for (int index = 0; index < 16; index++) begin
        left_behind[index] = releasing[index] & (4'(index) != candidate_place[slice])
                           & (place_index[16 * slice + index] == place_index[16 * slice + 32'(candidate_place[slice])])
                           & older[index][candidate_place[slice]];
      end
    end

    deferral_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      picked |-> (left_behind == 16'd0));

    one_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $onehot0(oldest));
  end

  // Slice choice
  logic [3:0] eligible;
  logic [1:0] last_slice;
  logic       wanted;

  always_comb begin
    eligible = candidate_valid & credit_ok;
    wanted = 1'b0;
    pick_slice = last_slice + 2'd1;
    for (int step = 1; step <= 4; step++) begin
      if (!wanted && eligible[2'(last_slice + 2'(step))]) begin
        wanted = 1'b1;
        pick_slice = 2'(last_slice + 2'(step));
      end
    end
  end

  assign pick_valid = wanted & ~completion_pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'd3;
      completion_hold <= 1'b0;
    end
    else begin
      if (pick_valid) begin
        last_slice <= pick_slice;
      end
      completion_hold <= wanted & completion_pick_valid;
    end
  end

  // Each slice's candidate bit, decoded from its register ahead of the pick
  for (genvar slice = 0; slice < 4; slice++) begin : g_pick
    assign pick_hit[16 * slice +: 16] = {16{pick_valid & (pick_slice == 2'(slice))}} & (16'd1 << candidate_place[slice]);
  end

  // Read port
  logic       read_enable_q;
  logic [5:0] read_address_q;
  logic [1:0] read_source_q;
  logic       read_policy_q;
  logic       address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end
    else begin
      read_enable_q <= pick_valid;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address_q <= {pick_slice, candidate_place[pick_slice]};
    read_source_q <= candidate_source[pick_slice];
    read_policy_q <= candidate_policy[pick_slice];
  end

  logic [63:0] read_data;

  rf_64x64 u_deferred_memory (
    .clk   (clk),
    .wen   (write_enable_q),
    .waddr (write_address_q),
    .wdata (write_data_q),
    .ren   (read_enable_q),
    .raddr (read_address_q),
    .rdata (read_data)
  );

  // Read data stages
  logic       access_valid;
  logic [1:0] access_slice;
  logic [1:0] access_source;
  logic       access_policy;
  logic       access_clk;
  logic       return_clk;
  logic [1:0] return_source;
  logic       return_policy;
  logic [63:0] return_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      replay_valid <= 1'b0;
    end
    else begin
      access_valid <= read_enable_q;
      replay_valid <= access_valid;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_slice <= read_address_q[5:4];
    access_source <= read_source_q;
    access_policy <= read_policy_q;
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    replay_slice <= access_slice;
    return_source <= access_source;
    return_policy <= access_policy;
    return_request <= read_data;
  end

  assign replay_data = {2'b00, 4'd0, return_policy, return_request, return_source};

  // Checks
  place_left_for_deferral: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    is_deferral |-> place_found);

  done_releases_a_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    is_done |-> (done_hit != 64'd0));

  pick_of_releasing_place: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pick_valid |-> place_releasing[{pick_slice, candidate_place[pick_slice]}]);

endmodule
