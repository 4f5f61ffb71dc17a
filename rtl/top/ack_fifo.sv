// Acknowledgment FIFO from the link layer to the engine
//
// Flits from the link pins are written into 16 flop entries on link_clk, the
// core side moves the oldest into a head register that the engine pops, and
// an entry's credit returns through the Gray pointers once it has moved
// there. Until the first recall credit since lk_active rose, a flit keeps its
// place and its credit but its two slots lose their valid bits, because by
// the link layer's credit rule such a flit can only acknowledge a message
// sent before the reset. So every slot that reaches the engine answers a
// message of its recall's current round.

module ack_fifo (
  // Link side
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        link_active,
  input  logic        scan_en,
  input  logic        lk_ack_valid,
  input  logic [31:0] lk_ack_data,
  input  logic        lk_rcl_credit,
  output logic [4:0]  read_gray_link,

  // Core side
  input  logic        core_clk,
  input  logic        core_link_reset_n,
  output logic        ack_valid,
  output logic [31:0] ack_data,
  input  logic        ack_ready
);

  // Checks armed by a full reset
  logic link_checks_on;
  logic core_checks_on;

  reset_seen u_link_checks_on (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .seen  (link_checks_on)
  );

  reset_seen u_core_checks_on (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .seen  (core_checks_on)
  );

  // First recall credit since the link side left reset
  logic credit_seen;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      credit_seen <= 1'b0;
    end
    else if (lk_rcl_credit && link_active) begin
      credit_seen <= 1'b1;
    end
  end

  // Input registers
  logic        flit_valid;
  logic [31:0] flit_data;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      flit_valid <= 1'b0;
    end
    else begin
      flit_valid <= lk_ack_valid && link_active;
    end
  end

  // A flit in the cycle of the first credit is still before it
  always_ff @(posedge link_clk) begin
    flit_data <= {lk_ack_data[31] && credit_seen, lk_ack_data[30:16], lk_ack_data[15] && credit_seen, lk_ack_data[14:0]};
  end

  // Write pointer
  logic [4:0] write_pointer;
  logic [4:0] write_next;
  logic [4:0] write_gray;

  assign write_next = write_pointer + 5'(flit_valid);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end
    else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Storage
  logic [15:0][31:0] storage;
  logic [15:0]       entry_clock;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (link_clk),
      .enable      (flit_valid && write_pointer[3:0] == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clock[entry]) begin
      word <= flit_data;
    end

    assign storage[entry] = word;
  end

  // Core side
  logic [4:0] read_pointer;
  logic [4:0] read_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic       empty;
  logic       load;

  sync_2ff #(
    .WIDTH (5)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign empty = (read_gray == write_gray_core);
  assign load = !empty && (!ack_valid || ack_ready);
  assign read_next = read_pointer + 5'(load);

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end
    else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Head register
  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      ack_valid <= 1'b0;
    end
    else if (load) begin
      ack_valid <= 1'b1;
    end
    else if (ack_ready) begin
      ack_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      ack_data <= storage[read_pointer[3:0]];
    end
  end

  // Read pointer into the link domain
  sync_2ff #(
    .WIDTH (5)
  ) u_read_sync (
    .clk (link_clk),
    .d   (read_gray),
    .q   (read_gray_link)
  );

  // Checks
  logic [4:0] read_count_link;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_count_link[bit_index] = ^(read_gray_link >> bit_index);
    end
  end

  assert property (@(posedge link_clk) disable iff (link_reset_n !== 1'b1 || !link_checks_on) !(flit_valid && (5'(write_pointer - read_count_link) == 5'd16)));
  assert property (@(posedge link_clk) disable iff (link_reset_n !== 1'b1 || !link_checks_on) $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge core_clk) disable iff (core_link_reset_n !== 1'b1 || !core_checks_on) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
