// Two-entry queue of the recall engine whose head word is a register

module recall_out_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_from_tail;
  logic             head_from_push;
  logic             tail_from_push;
  logic             head_load;
  logic             head_clk;
  logic             tail_clk;

  // Moves
  assign head_from_tail = pop & tail_valid;
  assign head_from_push = push & (~head_valid | (pop & ~tail_valid));
  assign tail_from_push = push & ~head_from_push;
  assign head_load = head_from_tail | head_from_push;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end
    else begin
      head_valid <= head_load | (head_valid & ~pop);
      tail_valid <= tail_from_push | (tail_valid & ~pop);
    end
  end

  assign count = {1'b0, head_valid} + {1'b0, tail_valid};

  // Data banks
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_from_push),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_tail ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

  // Checks
  no_push_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on || flush)
    push |-> !(head_valid && tail_valid && !pop));

  no_pop_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on || flush)
    pop |-> head_valid);

endmodule
