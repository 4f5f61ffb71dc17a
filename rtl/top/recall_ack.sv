// Acknowledgment pipeline of the recall engine
//
// A flit is popped each cycle and registered, then each slot is kept only if
// its index is in flight and its epoch is current. The update stage merges
// two kept slots of one index, takes the counts off the owed count and
// completes the recall at zero or below, dropping the excess. The read runs
// a cycle ahead of the write, so an index written in the cycle before takes
// the value just written, and slots in flight are dropped at a link rise.

module recall_ack (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               link_rise,

  // Acknowledgment FIFO
  input  logic               ack_valid,
  input  logic [31:0]        ack_data,
  output logic               ack_ready,

  // State by index
  input  logic [127:0]       inflight,
  input  logic [127:0]       epoch,
  input  logic [127:0][6:0]  owed,

  // Owed count updates
  output logic               write0_valid,
  output logic [6:0]         write0_index,
  output logic [6:0]         write0_owed,
  output logic               write0_done,
  output logic               write1_valid,
  output logic [6:0]         write1_index,
  output logic [6:0]         write1_owed,
  output logic               write1_done
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  // Flit register
  logic        flit_valid;
  logic [31:0] flit;
  logic        flit_take;
  logic        flit_clk;

  assign flit_take = ack_valid & ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready <= 1'b0;
      flit_valid <= 1'b0;
    end
    else begin
      ack_ready <= 1'b1;
      flit_valid <= flit_take;
    end
  end

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_take),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= ack_data;
  end

  // Read stage
  logic [6:0] read_index0;
  logic [6:0] read_index1;
  logic       match0;
  logic       match1;

  assign read_index0 = flit[13:7];
  assign read_index1 = flit[29:23];
  assign match0 = flit_valid & flit[15] & inflight[read_index0] & (epoch[read_index0] == flit[14]) & ~link_rise;
  assign match1 = flit_valid & flit[31] & inflight[read_index1] & (epoch[read_index1] == flit[30]) & ~link_rise;

  // Update stage registers
  logic       kept0;
  logic       kept1;
  logic       same_index;
  logic [6:0] update0_index;
  logic [6:0] update1_index;
  logic [6:0] update0_owed;
  logic [6:0] update1_owed;
  logic [6:0] count0;
  logic [6:0] count1;
  logic [7:0] count_sum;
  logic       forward00;
  logic       forward01;
  logic       forward10;
  logic       forward11;
  logic       update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept0 <= 1'b0;
      kept1 <= 1'b0;
    end
    else begin
      kept0 <= match0;
      kept1 <= match1;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    same_index <= (read_index0 == read_index1);
    update0_index <= read_index0;
    update1_index <= read_index1;
    update0_owed <= owed[read_index0];
    update1_owed <= owed[read_index1];
    count0 <= flit[6:0];
    count1 <= flit[22:16];
    count_sum <= {1'b0, flit[6:0]} + {1'b0, flit[22:16]};
    forward00 <= write0_valid & (read_index0 == write0_index);
    forward01 <= write1_valid & (read_index0 == write1_index);
    forward10 <= write0_valid & (read_index1 == write0_index);
    forward11 <= write1_valid & (read_index1 == write1_index);
  end

  // Values written in the cycle before
  logic [6:0] last_owed0;
  logic [6:0] last_owed1;
  logic       last_done0;
  logic       last_done1;

  always_ff @(posedge clk) begin
    last_owed0 <= write0_owed;
    last_owed1 <= write1_owed;
    last_done0 <= write0_done;
    last_done1 <= write1_done;
  end

  // Update stage: two kept slots of one index go through port 0. The counts
  // are taken off the stored and both forwarded values at once, and the
  // forward flags choose among the results afterwards.
  logic       port0_valid;
  logic       port1_valid;
  logic [7:0] port0_count;
  logic [8:0] stored0;
  logic [8:0] forwarded00;
  logic [8:0] forwarded01;
  logic [8:0] stored1;
  logic [8:0] forwarded10;
  logic [8:0] forwarded11;
  logic [8:0] result0;
  logic [8:0] result1;
  logic       finished0;
  logic       finished1;

  assign port0_valid = kept0 | (kept1 & same_index);
  assign port1_valid = kept1 & ~same_index;

  always_comb begin
    if (kept0 && kept1 && same_index) begin
      port0_count = count_sum;
    end
    else if (kept0) begin
      port0_count = {1'b0, count0};
    end
    else begin
      port0_count = {1'b0, count1};
    end
  end

  assign stored0 = {2'b00, update0_owed} - {1'b0, port0_count};
  assign forwarded00 = {2'b00, last_owed0} - {1'b0, port0_count};
  assign forwarded01 = {2'b00, last_owed1} - {1'b0, port0_count};
  assign stored1 = {2'b00, update1_owed} - {2'b00, count1};
  assign forwarded10 = {2'b00, last_owed0} - {2'b00, count1};
  assign forwarded11 = {2'b00, last_owed1} - {2'b00, count1};

  always_comb begin
    result0 = stored0;
    finished0 = 1'b0;
    if (forward00) begin
      result0 = forwarded00;
      finished0 = last_done0;
    end
    else if (forward01) begin
      result0 = forwarded01;
      finished0 = last_done1;
    end
    result1 = stored1;
    finished1 = 1'b0;
    if (forward10) begin
      result1 = forwarded10;
      finished1 = last_done0;
    end
    else if (forward11) begin
      result1 = forwarded11;
      finished1 = last_done1;
    end
  end

  assign write0_valid = port0_valid & ~finished0 & ~link_rise;
  assign write0_index = update0_index;
  assign write0_owed = result0[6:0];
  assign write0_done = result0[8] | (result0 == 9'd0);
  assign write1_valid = port1_valid & ~finished1 & ~link_rise;
  assign write1_index = update1_index;
  assign write1_owed = result1[6:0];
  assign write1_done = result1[8] | (result1 == 9'd0);

  // Checks
  owed_underflow_completes0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (write0_valid && result0[8]) |-> write0_done);

  owed_underflow_completes1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (write1_valid && result1[8]) |-> write1_done);

  owed_kept_in_range0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (write0_valid && !write0_done) |-> (result0 <= 9'd64));

  owed_kept_in_range1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (write1_valid && !write1_done) |-> (result1 <= 9'd64));

endmodule
