// Local recall indices of the slice, with the lowest free one kept in a register
//
// The pool changes only at the end of a lookup's decision cycle and the next
// decision comes two cycles later, so the registered lowest free index is
// always current when it is used and the priority encoder stays off the
// decision path.
module slice_index_pool (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic       release_index,
  input  logic [4:0] released,
  output logic       available,
  output logic [4:0] lowest_free,
  output logic [31:0] in_use
);

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (checks_on)
  );

  logic [31:0] taken_mask;
  logic [31:0] released_mask;
  logic        free_found;
  logic [4:0]  free_position;

  always_comb begin
    taken_mask = '0;
    if (take) begin
      taken_mask[lowest_free] = 1'b1;
    end
  end

  always_comb begin
    released_mask = '0;
    if (release_index) begin
      released_mask[released] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      in_use <= (in_use | taken_mask) & ~released_mask;
    end
  end

  // lowest free index
  always_comb begin
    free_found = 1'b0;
    free_position = '0;
    for (int i = 31; i >= 0; i--) begin
      if (!in_use[i]) begin
        free_found = 1'b1;
        free_position = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 1'b0;
      lowest_free <= '0;
    end else begin
      available <= free_found;
      lowest_free <= free_position;
    end
  end

  // pool invariants
  property take_only_free;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) take |-> available && !in_use[lowest_free];
  endproperty
  assert property (take_only_free);

  property release_only_taken;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) release_index |-> in_use[released];
  endproperty
  assert property (release_only_taken);

  property take_and_release_differ;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (take && release_index) |-> (lowest_free != released);
  endproperty
  assert property (take_and_release_differ);

endmodule
