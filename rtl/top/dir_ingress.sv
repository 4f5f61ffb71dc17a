// Request ports, region table and per-port request queues
//
// Each port captures its request in an input register. In the next cycle the
// address is compared against the eight regions, and the request enters the
// port's queue together with the region match and recall bits of that cycle.
// A configuration write in an input register updates the table at the same
// edge, so it applies to requests accepted in later cycles but not to those
// accepted beside it. The queue head resolves the lowest matching region into
// the policy bit that goes to the request crossbar, which splits the lookup
// over two cycles to keep each one short.

module dir_ingress #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Home agent request ports
  input  logic [3:0]       ha_req_valid,
  input  logic [3:0][63:0] ha_req_data,
  output logic [3:0]       ha_req_ready,

  // Slice readiness, for the end of initialization
  input  logic [3:0]       slice_ready,

  // Queue heads toward the request crossbar
  output logic [3:0]       head_valid,
  output logic [3:0][63:0] head_data,
  output logic [3:0]       head_policy,
  input  logic [3:0]       head_pop
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  localparam int EntryWidth = 80;
  localparam int CountWidth = $clog2(QUEUE_DEPTH + 1);
  localparam logic [CountWidth:0] ReadyLimit = (CountWidth + 1)'(QUEUE_DEPTH - 1);
  localparam logic [3:0] OpcodeConfig = 4'd15;
  localparam logic [2:0] OperationBase = 3'd0;
  localparam logic [2:0] OperationLimit = 3'd1;

  // Input registers
  logic [3:0]       input_valid;
  logic [3:0][63:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end
    else begin
      input_valid <= ha_req_valid & ha_req_ready;
    end
  end

  // The data register loads every cycle, so the port pins see one flop and no
  // multiplexer. Its contents count only while input_valid is set.
  always_ff @(posedge clk) begin
    input_data <= ha_req_data;
  end

  // Region table
  logic [7:0][21:0] region_base;
  logic [7:0][21:0] region_limit;
  logic [7:0]       region_policy;
  logic [7:0]       region_enable;

  // Configuration writes from the input registers. Where two ports write the
  // same field in one cycle, the higher-numbered port wins.
  logic [7:0]       base_write;
  logic [7:0]       limit_write;
  logic [7:0][21:0] base_value;
  logic [7:0][21:0] limit_value;
  logic [7:0]       policy_value;
  logic [7:0]       enable_value;

  always_comb begin
    base_write = '0;
    limit_write = '0;
    base_value = '0;
    limit_value = '0;
    policy_value = '0;
    enable_value = '0;
    for (int port = 0; port < 4; port++) begin
      if (input_valid[port] && input_data[port][63:60] == OpcodeConfig) begin
        if (input_data[port][59:57] == OperationBase) begin
          base_write[input_data[port][56:54]] = 1'b1;
          base_value[input_data[port][56:54]] = input_data[port][51:30];
          policy_value[input_data[port][56:54]] = input_data[port][53];
          enable_value[input_data[port][56:54]] = input_data[port][52];
        end
        if (input_data[port][59:57] == OperationLimit) begin
          limit_write[input_data[port][56:54]] = 1'b1;
          limit_value[input_data[port][56:54]] = input_data[port][51:30];
        end
      end
    end
  end

  // One clock gate per field group of a region; the gates open during reset
  // so that the registers clear.
  logic [7:0] base_clock;
  logic [7:0] limit_clock;

  for (genvar region = 0; region < 8; region++) begin : g_region
    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_write[region] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (base_clock[region])
    );

    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_write[region] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (limit_clock[region])
    );

    logic [21:0] base;
    logic [21:0] limit;
    logic        policy;
    logic        enable;

    always_ff @(posedge base_clock[region]) begin
      if (!rst_n) begin
        base <= '0;
        policy <= 1'b0;
        enable <= 1'b0;
      end
      else begin
        base <= base_value[region];
        policy <= policy_value[region];
        enable <= enable_value[region];
      end
    end

    always_ff @(posedge limit_clock[region]) begin
      if (!rst_n) begin
        limit <= '0;
      end
      else begin
        limit <= limit_value[region];
      end
    end

    assign region_base[region] = base;
    assign region_limit[region] = limit;
    assign region_policy[region] = policy;
    assign region_enable[region] = enable;
  end

  // End of initialization: every slice has shown req_ready once. Each slice
  // is remembered on its own, since their ready phases need not line up.
  logic [3:0] slice_seen;
  logic       initialized;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_seen <= '0;
      initialized <= 1'b0;
    end
    else begin
      slice_seen <= slice_seen | slice_ready;
      initialized <= &slice_seen;
    end
  end

  // Region match and port queues
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [21:0]           page;
    logic [7:0]            in_region;
    logic [7:0]            recall;
    logic [EntryWidth-1:0] entry_in;
    logic [EntryWidth-1:0] entry_out;
    logic                  queue_empty;
    logic                  queue_full;
    logic [CountWidth-1:0] queue_count;
    logic [CountWidth:0]   next_count;
    logic [7:0]            head_in_region;
    logic [7:0]            head_recall;
    logic [7:0]            lower_in_region;

    assign page = input_data[port][59:38];

    always_comb begin
      for (int region = 0; region < 8; region++) begin
        in_region[region] = region_enable[region] && (page >= region_base[region]) && (page <= region_limit[region]);
        recall[region] = in_region[region] && region_policy[region];
      end
    end

    assign entry_in = {recall, in_region, input_data[port]};

    sync_fifo #(
      .WIDTH (EntryWidth),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (input_valid[port]),
      .push_data (entry_in),
      .pop       (head_pop[port]),
      .pop_data  (entry_out),
      .empty     (queue_empty),
      .full      (queue_full),
      .count     (queue_count)
    );

    assign head_valid[port] = !queue_empty;
    assign head_data[port] = entry_out[63:0];
    assign head_in_region = entry_out[71:64];
    assign head_recall = entry_out[79:72];

    // Lowest enabled region wins
    always_comb begin
      for (int region = 0; region < 8; region++) begin
        lower_in_region[region] = |(head_in_region & ((8'd1 << region) - 8'd1));
      end
    end

    assign head_policy[port] = |(head_recall & ~lower_in_region);

    // Ready assumes that a request arrives whenever ready is high, so that the
    // request pins stay out of this path. The queue then always has room for
    // the input register and for one more request behind it.
    assign next_count = (CountWidth + 1)'(queue_count) + (CountWidth + 1)'(input_valid[port]) - (CountWidth + 1)'(head_pop[port]) + (CountWidth + 1)'(ha_req_ready[port]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ha_req_ready[port] <= 1'b0;
      end
      else begin
        ha_req_ready[port] <= initialized && (next_count <= ReadyLimit);
      end
    end

    // Checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(input_valid[port] && queue_full));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(head_pop[port] && queue_empty));
  end

endmodule
