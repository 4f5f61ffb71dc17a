// Flop FIFO with first-word fall-through
//
// Words are held in a flop array addressed by a read and a write pointer.
// The head word drives pop_data whenever the FIFO is not empty, so pop takes
// it in the same cycle. Pushing while full and popping while empty are
// illegal, even with the other operation in the same cycle.

module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  localparam int PointerWidth = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam logic [PointerWidth-1:0] LastIndex = PointerWidth'(DEPTH - 1);
  localparam logic [CountWidth-1:0] FullCount = CountWidth'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PointerWidth-1:0]     read_pointer;
  logic [PointerWidth-1:0]     write_pointer;
  logic [CountWidth-1:0]       next_count;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign pop_data = storage[read_pointer];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end
    else if (push) begin
      write_pointer <= (write_pointer == LastIndex) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end
    else if (pop) begin
      read_pointer <= (read_pointer == LastIndex) ? '0 : read_pointer + 1'b1;
    end
  end

  // Fill level and flags
  always_comb begin
    next_count = count;
    if (push && !pop) begin
      next_count = count + 1'b1;
    end
    else if (pop && !push) begin
      next_count = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end
    else begin
      count <= next_count;
      empty <= (next_count == '0);
      full <= (next_count == FullCount);
    end
  end

  // Protocol checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(push && full));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(pop && empty));

endmodule
