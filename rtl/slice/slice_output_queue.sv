// Output queue of the slice whose head sits in a fixed register
//
// Entries shift toward entry 0 on a pop, so the port is driven straight from
// flops. A push lands in the first free entry after that shift.
module slice_output_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic                        pop;
  logic [DEPTH:0]              valid_above;
  logic [DEPTH-1:0]            write_here;

  assign pop = entry_valid[0] & out_ready;
  assign valid_above = {1'b0, entry_valid};

  // write position after the shift
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        write_here[i] = push & entry_valid[i] & ~valid_above[i+1];
      end else if (i == 0) begin
        write_here[i] = push & ~entry_valid[0];
      end else begin
        write_here[i] = push & ~entry_valid[i] & entry_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_here[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop) begin
          entry_valid[i] <= valid_above[i+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_data <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_here[i]) begin
          entry_data[i] <= push_data;
        end else if (pop && i < DEPTH - 1) begin
          entry_data[i] <= entry_data[i+1];
        end
      end
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {{($clog2(DEPTH+1)-1){1'b0}}, entry_valid[i]};
    end
  end

  assign out_valid = entry_valid[0];
  assign out_data = entry_data[0];

  // queue invariants
  property no_push_when_full;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) push |-> (~entry_valid[DEPTH-1] | pop);
  endproperty
  assert property (no_push_when_full);

  property valid_is_contiguous;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) ((entry_valid + 1'b1) & entry_valid) == '0;
  endproperty
  assert property (valid_is_contiguous);

endmodule
