// Request crossbar from the four port queues to the four slices
//
// Each slice arbitrates round-robin among the port queue heads whose address
// selects it. Only queue heads compete, so requests of one port reach every
// slice in the order accepted. The pointer parks on the current winner until
// the slice takes it, so a waiting request is never overtaken.

module req_crossbar (
  input  logic             clk,
  input  logic             rst_n,

  // Port queue heads
  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_data,
  input  logic [3:0]       head_policy,
  output logic [3:0]       head_pop,

  // Slice request ports
  output logic [3:0]       req_valid,
  output logic [3:0][63:0] req_data,
  output logic [3:0][1:0]  req_port,
  output logic [3:0]       req_policy,
  input  logic [3:0]       req_ready
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic [3:0][3:0] request;
  logic [3:0][1:0] pointer;
  logic [3:0][1:0] winner;
  logic [3:0]      found;
  logic [3:0]      granted;

  // Requests by slice
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 4; port++) begin
        request[slice][port] = head_valid[port] && (head_data[port][27:26] == 2'(slice));
      end
    end
  end

  // Round-robin choice from the pointer on
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      found[slice] = 1'b0;
      winner[slice] = pointer[slice];
      for (int offset = 0; offset < 4; offset++) begin
        if (!found[slice] && request[slice][2'(pointer[slice] + 2'(offset))]) begin
          found[slice] = 1'b1;
          winner[slice] = 2'(pointer[slice] + 2'(offset));
        end
      end
    end
  end

  // Slice ports
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      req_valid[slice] = found[slice];
      req_data[slice] = head_data[winner[slice]];
      req_port[slice] = winner[slice];
      req_policy[slice] = head_policy[winner[slice]];
      granted[slice] = found[slice] && req_ready[slice];
    end
  end

  // Queue pops
  always_comb begin
    head_pop = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (granted[slice]) begin
        head_pop[winner[slice]] = 1'b1;
      end
    end
  end

  // Pointers
  for (genvar slice = 0; slice < 4; slice++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[slice] <= '0;
      end
      else if (granted[slice]) begin
        pointer[slice] <= winner[slice] + 2'd1;
      end
      else if (found[slice]) begin
        pointer[slice] <= winner[slice];
      end
    end
  end

  // Checks
  for (genvar port = 0; port < 4; port++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) head_pop[port] |-> head_valid[port]);
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_stable
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (req_valid[slice] && !req_ready[slice]) |=> (req_valid[slice] && req_port[slice] == $past(req_port[slice])));
  end

endmodule
