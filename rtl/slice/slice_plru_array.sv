// Pseudo-LRU bits of every set, in flops behind one clock gate per set
//
// The tree is kept in heap order (children of node n are 2n+1 and 2n+2, bit 1
// points right). For a way count that is not a power of two, a node whose right
// subtree holds no way is a constant zero and gets no flop. At ten ways the
// nine flops are heap nodes 0, 1, 3, 4 and 7 to 11, which hold tree bits p[0]
// to p[8] of the interface in that order.
module slice_plru_array #(
  parameter int WAYS = 10,
  parameter int LEVELS = $clog2(WAYS),
  parameter int NODES = (1 << LEVELS) - 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       read_set,
  output logic [NODES-1:0] read_bits,
  input  logic             write,
  input  logic [7:0]       write_set,
  input  logic [NODES-1:0] write_bits
);

  function automatic bit node_used(int node);
    int depth;
    int first;
    int span;
    depth = 0;
    while (((1 << (depth + 1)) - 1) <= node) begin
      depth++;
    end
    span = 1 << (LEVELS - depth);
    first = (node - ((1 << depth) - 1)) * span;
    return (first + span / 2) < WAYS;
  endfunction

  logic [255:0][NODES-1:0] bits;
  logic [255:0]            set_clock;

  for (genvar s = 0; s < 256; s++) begin : g_set
    logic             set_enable;
    logic [NODES-1:0] set_bits;

    assign set_enable = ~rst_n | (write & (write_set == 8'(s)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_enable),
      .test_enable (scan_en),
      .gated_clk   (set_clock[s])
    );

    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (node_used(n)) begin : g_flop
        always_ff @(posedge set_clock[s]) begin
          if (!rst_n) begin
            set_bits[n] <= 1'b0;
          end else begin
            set_bits[n] <= write_bits[n];
          end
        end
      end else begin : g_zero
        assign set_bits[n] = 1'b0;
      end
    end

    assign bits[s] = set_bits;
  end

  assign read_bits = bits[read_set];

endmodule
