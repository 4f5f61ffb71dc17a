// Completion queues of the recall engine, one per slice
//
// Completions and replays for a slice share a two-entry queue whose head
// drives the slice's cpl_ port. A place is reserved when the completion or
// replay picker chooses a message for the slice, three cycles before the
// message arrives, and given back when the slice takes a message. At most
// one of the two pickers picks in a cycle and both have the same latency, so
// a queue takes at most one message a cycle.

module recall_return (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Reservations
  input  logic             completion_pick_valid,
  input  logic [1:0]       completion_pick_slice,
  input  logic             replay_pick_valid,
  input  logic [1:0]       replay_pick_slice,
  output logic [3:0]       credit_ok,

  // Messages
  input  logic             completion_valid,
  input  logic [1:0]       completion_slice,
  input  logic [72:0]      completion_data,
  input  logic             replay_valid,
  input  logic [1:0]       replay_slice,
  input  logic [72:0]      replay_data,

  // Slice side
  output logic [3:0]       cpl_valid,
  output logic [3:0][72:0] cpl_data,
  input  logic [3:0]       cpl_ready
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic        completion_here;
    logic        replay_here;
    logic        reserve;
    logic        release_place;
    logic [1:0]  reserved;
    logic [1:0]  reserved_count;
    logic [1:0]  queue_count;

    assign completion_here = completion_valid & (completion_slice == 2'(slice));
    assign replay_here = replay_valid & (replay_slice == 2'(slice));
    assign reserve = (completion_pick_valid & (completion_pick_slice == 2'(slice)))
                   | (replay_pick_valid & (replay_pick_slice == 2'(slice)));
    assign release_place = cpl_valid[slice] & cpl_ready[slice];

    // Places reserved, as a thermometer code
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved <= 2'b00;
      end
      else if (reserve && !release_place) begin
        reserved <= {reserved[0], 1'b1};
      end
      else if (release_place && !reserve) begin
        reserved <= {1'b0, reserved[1]};
      end
    end

    assign credit_ok[slice] = ~reserved[1];
    assign reserved_count = {1'b0, reserved[1]} + {1'b0, reserved[0]};

    recall_out_queue #(
      .WIDTH (73)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flush      (1'b0),
      .push       (completion_here | replay_here),
      .push_data  (completion_here ? completion_data : replay_data),
      .pop        (release_place),
      .head_valid (cpl_valid[slice]),
      .head_data  (cpl_data[slice]),
      .count      (queue_count)
    );

    // Checks
    one_message_a_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(completion_here && replay_here));

    reservation_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      reserve |-> !reserved[1]);

    queue_within_reservation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      queue_count <= reserved_count);
  end

  one_pick_a_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(completion_pick_valid && replay_pick_valid));

endmodule
