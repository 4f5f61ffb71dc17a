// Link activity and acknowledgment credits
//
// lk_active rises four link cycles after the link side leaves reset. From
// then on the credits granted are kept at 16 more than the entries that the
// core side has read: the first 16 pulses follow in consecutive cycles, and
// each read adds one more. The engine sees lk_active through a synchronizer.

module link_credit (
  // Link side
  input  logic       link_clk,
  input  logic       link_reset_n,
  input  logic [4:0] read_gray_link,
  output logic       lk_active,
  output logic       lk_ack_credit,

  // Core side
  input  logic       core_clk,
  input  logic       core_link_reset_n,
  output logic       link_up
);

  // Checks armed by a full reset
  logic link_checks_on;

  reset_seen u_link_checks_on (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .seen  (link_checks_on)
  );

  localparam logic [1:0] ActiveDelay = 2'd3;

  // Activity after reset
  logic [1:0] wait_count;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      wait_count <= '0;
      lk_active <= 1'b0;
    end
    else begin
      if (!lk_active) begin
        wait_count <= wait_count + 2'd1;
      end
      lk_active <= lk_active || (wait_count == ActiveDelay);
    end
  end

  // Acknowledgment credits. The count of pulses is kept in binary and in Gray
  // code, so that it compares with the synchronized Gray read pointer without
  // a conversion. Adding 16 to a 5-bit count flips the top two Gray bits.
  logic [4:0] credit_pointer;
  logic [4:0] credit_next;
  logic [4:0] credit_gray;
  logic [4:0] target_gray;
  logic       grant;

  assign target_gray = read_gray_link ^ 5'b11000;
  assign grant = lk_active && (credit_gray != target_gray);
  assign credit_next = credit_pointer + 5'(grant);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      credit_pointer <= '0;
      credit_gray <= '0;
      lk_ack_credit <= 1'b0;
    end
    else begin
      credit_pointer <= credit_next;
      credit_gray <= credit_next ^ (credit_next >> 1);
      lk_ack_credit <= grant;
    end
  end

  // Activity into the core domain
  logic active_core;

  sync_2ff #(
    .WIDTH (1)
  ) u_active_sync (
    .clk (core_clk),
    .d   (lk_active),
    .q   (active_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      link_up <= 1'b0;
    end
    else begin
      link_up <= active_core;
    end
  end

  // Checks
  logic [4:0] read_count_link;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_count_link[bit_index] = ^(read_gray_link >> bit_index);
    end
  end

  assert property (@(posedge link_clk) disable iff (link_reset_n !== 1'b1 || !link_checks_on) 5'((read_count_link ^ 5'b10000) - credit_pointer) <= 5'd16);
  assert property (@(posedge link_clk) disable iff (link_reset_n !== 1'b1 || !link_checks_on) lk_ack_credit |-> lk_active);

endmodule
