// Two-clock recall queue from the engine to the link layer
//
// The engine pushes recall messages into a 64-entry register file on
// core_clk; the link side reads them on link_clk and sends one per cycle
// while it holds a recall credit. The pointers cross the clocks in Gray code
// through two-flop synchronizers. A credit is spent when the entry is read,
// and the message leaves from the output register one cycle later.

module recall_queue (
  // Core side
  input  logic        core_clk,
  input  logic        core_link_reset_n,
  input  logic        rq_valid,
  input  logic [63:0] rq_data,
  output logic        rq_ready,

  // Link side
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        link_active,
  output logic        lk_rcl_valid,
  output logic [63:0] lk_rcl_data,
  input  logic        lk_rcl_credit
);

  // Checks armed by a full reset
  logic core_checks_on;
  logic link_checks_on;

  reset_seen u_core_checks_on (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .seen  (core_checks_on)
  );

  reset_seen u_link_checks_on (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .seen  (link_checks_on)
  );

  localparam logic [6:0] CreditLimit = 7'd127;

  // Core side pointers
  logic       push;
  logic [6:0] write_pointer;
  logic [6:0] write_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [6:0] read_gray_core;
  logic [6:0] read_count_core;

  assign push = rq_valid && rq_ready;
  assign write_next = write_pointer + 7'(push);

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end
    else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (7)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      read_count_core <= '0;
    end
    else begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        read_count_core[bit_index] <= ^(read_gray_core >> bit_index);
      end
    end
  end

  // Ready is registered from the pointer after this edge, against a read
  // count that can only lag, so it never admits a push into a full queue.
  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n) begin
      rq_ready <= 1'b0;
    end
    else begin
      rq_ready <= !((write_next[5:0] == read_count_core[5:0]) && (write_next[6] != read_count_core[6]));
    end
  end

  // Storage
  logic        read;
  logic [6:0]  read_pointer;
  logic [63:0] read_data;

  rf_64x64_2clk u_storage (
    .wclk  (core_clk),
    .wen   (push),
    .waddr (write_pointer[5:0]),
    .wdata (rq_data),
    .rclk  (link_clk),
    .ren   (read),
    .raddr (read_pointer[5:0]),
    .rdata (read_data)
  );

  // Link side pointers
  logic [6:0] read_next;
  logic [6:0] write_gray_link;
  logic       empty;

  sync_2ff #(
    .WIDTH (7)
  ) u_write_sync (
    .clk (link_clk),
    .d   (write_gray),
    .q   (write_gray_link)
  );

  assign empty = (read_gray == write_gray_link);
  assign read_next = read_pointer + 7'(read);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end
    else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Recall credits
  logic       credit_returned;
  logic [6:0] credits;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      credit_returned <= 1'b0;
    end
    else begin
      credit_returned <= lk_rcl_credit && link_active;
    end
  end

  assign read = link_active && !empty && (credits != '0);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      credits <= '0;
    end
    else if (credit_returned && !read && credits != CreditLimit) begin
      credits <= credits + 7'd1;
    end
    else if (read && !credit_returned) begin
      credits <= credits - 7'd1;
    end
  end

  // Output register
  logic read_done;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      read_done <= 1'b0;
      lk_rcl_valid <= 1'b0;
    end
    else begin
      read_done <= read;
      lk_rcl_valid <= read_done;
    end
  end

  always_ff @(posedge link_clk) begin
    if (read_done) begin
      lk_rcl_data <= read_data;
    end
  end

  // Checks
  logic [6:0] core_fill;

  assign core_fill = write_pointer - read_count_core;

  assert property (@(posedge core_clk) disable iff (core_link_reset_n !== 1'b1 || !core_checks_on) core_fill <= 7'd64);
  assert property (@(posedge core_clk) disable iff (core_link_reset_n !== 1'b1 || !core_checks_on) $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge link_clk) disable iff (link_reset_n !== 1'b1 || !link_checks_on) $countones(read_gray ^ $past(read_gray)) <= 1);
  assert property (@(posedge link_clk) disable iff (link_reset_n !== 1'b1 || !link_checks_on) !(credit_returned && credits == CreditLimit && !read));
  assert property (@(posedge link_clk) disable iff (link_reset_n !== 1'b1 || !link_checks_on) lk_rcl_valid |-> link_active);

endmodule
