// One set of the tree-bit array, as rtl/slice/slice_plru_array.sv builds it,
// with the clock gate's function from the cell library: a latch that is open
// while CLK is low and takes ENA | SE, and GCLK = CLK & latch.
module icg_function (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic open_value;
  always_latch if (!clk) open_value = enable | test_enable;
  assign gated_clk = clk & open_value;
endmodule

module plru_set #(
  parameter bit INVERT = 1'b0,
  parameter logic [14:0] USED = 15'h0F9B
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_here,
  input  logic [14:0] write_bits,
  output logic [14:0] set_bits
);
  logic set_enable;
  logic set_clock;
  assign set_enable = ~rst_n | write_here;
  icg_function u_gate (.clk(INVERT ? ~clk : clk), .enable(set_enable), .test_enable(1'b0), .gated_clk(set_clock));
  for (genvar n = 0; n < 15; n++) begin : g_node
    if (USED[n]) begin : g_flop
      always_ff @(posedge set_clock) begin
        if (!rst_n) set_bits[n] <= 1'b0;
        else set_bits[n] <= write_bits[n];
      end
    end else begin : g_zero
      assign set_bits[n] = 1'b0;
    end
  end
endmodule

// The cut slice keeps each set's flops on clk with the gate's enable
module plru_set_enable #(
  parameter logic [14:0] USED = 15'h0F9B
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_here,
  input  logic [14:0] write_bits,
  output logic [14:0] set_bits
);
  for (genvar n = 0; n < 15; n++) begin : g_node
    if (USED[n]) begin : g_flop
      always_ff @(posedge clk) begin
        if (!(~rst_n | write_here)) begin
        end else if (!rst_n) set_bits[n] <= 1'b0;
        else set_bits[n] <= write_bits[n];
      end
    end else begin : g_zero
      assign set_bits[n] = 1'b0;
    end
  end
endmodule

// The set with the inverted gate clock, seen at every rising edge of clk,
// reads as the original set with its pending update written through, and
// the original set reads as the set of enabled flops.
module set_lemma (
  input logic        clk,
  input logic        rst_n_next,
  input logic        write_next,
  input logic [14:0] bits_next
);
  // inputs come from flops on the rising edge, as in the slice
  logic        rst_n;
  logic        write_here;
  logic [14:0] write_bits;
  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    write_here <= write_next;
    write_bits <= bits_next;
  end

  logic [14:0] original;
  logic [14:0] mutated;
  plru_set #(.INVERT(1'b0)) u_original (.clk, .rst_n, .write_here, .write_bits, .set_bits(original));
  plru_set #(.INVERT(1'b1)) u_mutated (.clk, .rst_n, .write_here, .write_bits, .set_bits(mutated));
  logic [14:0] enabled;
  plru_set_enable u_enabled (.clk, .rst_n, .write_here, .write_bits, .set_bits(enabled));

  logic [14:0] through;
  assign through = (~rst_n | write_here) ? (rst_n ? (write_bits & 15'h0F9B) : 15'd0) : original;

  // the clock alternates; the run starts in reset, with both sets cleared
  reg started = 1'b0;
  reg clk_past = 1'b0;
  always @($global_clock) begin
    started <= 1'b1;
    clk_past <= clk;
  end
  always @* begin
    if (!started) assume (!clk && !rst_n && original == 15'd0 && mutated == 15'd0 && enabled == 15'd0);
    else assume (clk != clk_past);
  end

  // just before each rising edge (clk low), once a full cycle has passed
  reg seen_edge = 1'b0;
  always @($global_clock) if (clk && !clk_past) seen_edge <= 1'b1;
`ifdef WITHOUT_THROUGH
  always @* if (started && seen_edge && !clk) assert (mutated == original);
`else
  always @* if (started && seen_edge && !clk) assert (mutated == through);
`endif
  always @* if (started && seen_edge && !clk) assert (enabled == original);
  always @* if (started && seen_edge && !clk) cover (rst_n && write_here && mutated != original);
endmodule
