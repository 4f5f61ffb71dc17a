// Response crossbar from the four slices to the four response ports
//
// Each slice's response first enters a two-entry queue, whose ready is the
// slice's rsp_ready straight from the queue's count, so no arbitration runs
// from a slice's rsp_valid back to its rsp_ready. Each port arbitrates
// round-robin among the queue heads that name it, and loads the winner into
// its output register or, while the home agent holds ready low, into one skid
// register behind it. A queue head is granted only while the skid register is
// free, so ha_rsp_ready reaches no further than the load enables of the two
// registers.

module rsp_crossbar (
  input  logic             clk,
  input  logic             rst_n,

  // Slice response ports
  input  logic [3:0]       rsp_valid,
  input  logic [3:0][63:0] rsp_data,
  input  logic [3:0][1:0]  rsp_port,
  output logic [3:0]       rsp_ready,

  // Home agent response ports
  output logic [3:0]       ha_rsp_valid,
  output logic [3:0][63:0] ha_rsp_data,
  input  logic [3:0]       ha_rsp_ready
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic [3:0][3:0]  request;
  logic [3:0][1:0]  pointer;
  logic [3:0][1:0]  winner;
  logic [3:0]       found;
  logic [3:0]       granted;
  logic [3:0][63:0] incoming;
  logic [3:0]       skid_valid;
  logic [3:0][63:0] skid_data;
  logic [3:0]       queue_valid;
  logic [3:0][63:0] queue_data;
  logic [3:0][1:0]  queue_port;
  logic [3:0]       queue_pop;

  // Input queues
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic       empty;
    logic       full;
    logic [1:0] count;

    sync_fifo #(
      .WIDTH (66),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (rsp_valid[slice] && rsp_ready[slice]),
      .push_data ({rsp_port[slice], rsp_data[slice]}),
      .pop       (queue_pop[slice]),
      .pop_data  ({queue_port[slice], queue_data[slice]}),
      .empty     (empty),
      .full      (full),
      .count     (count)
    );

    assign queue_valid[slice] = !empty;
    assign rsp_ready[slice] = !full;
  end

  // Requests by port
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int slice = 0; slice < 4; slice++) begin
        request[port][slice] = queue_valid[slice] && (queue_port[slice] == 2'(port));
      end
    end
  end

  // Round-robin choice from the pointer on
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      found[port] = 1'b0;
      winner[port] = pointer[port];
      for (int offset = 0; offset < 4; offset++) begin
        if (!found[port] && request[port][2'(pointer[port] + 2'(offset))]) begin
          found[port] = 1'b1;
          winner[port] = 2'(pointer[port] + 2'(offset));
        end
      end
      granted[port] = found[port] && !skid_valid[port];
      incoming[port] = queue_data[winner[port]];
    end
  end

  // Queue pops
  always_comb begin
    queue_pop = '0;
    for (int port = 0; port < 4; port++) begin
      if (granted[port]) begin
        queue_pop[winner[port]] = 1'b1;
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic head_free;

    assign head_free = !ha_rsp_valid[port] || ha_rsp_ready[port];

    // Pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[port] <= '0;
      end
      else if (granted[port]) begin
        pointer[port] <= winner[port] + 2'd1;
      end
      else if (found[port]) begin
        pointer[port] <= winner[port];
      end
    end

    // Output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ha_rsp_valid[port] <= 1'b0;
      end
      else if (head_free) begin
        ha_rsp_valid[port] <= skid_valid[port] || granted[port];
      end
    end

    always_ff @(posedge clk) begin
      if (head_free) begin
        ha_rsp_data[port] <= skid_valid[port] ? skid_data[port] : incoming[port];
      end
    end

    // Skid register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid[port] <= 1'b0;
      end
      else if (head_free) begin
        skid_valid[port] <= 1'b0;
      end
      else if (granted[port]) begin
        skid_valid[port] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!head_free && granted[port]) begin
        skid_data[port] <= incoming[port];
      end
    end

    // Checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (ha_rsp_valid[port] && !ha_rsp_ready[port]) |=> (ha_rsp_valid[port] && $stable(ha_rsp_data[port])));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) skid_valid[port] |-> ha_rsp_valid[port]);
  end

  // A queue head names one port, so at most one port pops it
  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) queue_pop[slice] |-> queue_valid[slice]);
  end

endmodule
