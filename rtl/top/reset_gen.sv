// Reset generation for the core domain, the link side and the slices
//
// Both reset pins are synchronized into both clocks. The core domain is in
// reset while core_rst_n is low, and the link side while either pin is low.
// The link side's reset is seen twice: once on link_clk for the link ends of
// the crossings, and once on core_clk for their core ends, so that a link
// reset alone flushes both ends. Every output comes from a register behind
// the synchronizers, and the slice resets from one more register each.

module reset_gen (
  input  logic       core_clk,
  input  logic       link_clk,
  input  logic       core_rst_n,
  input  logic       link_rst_n,
  input  logic       scan_mode,
  output logic       core_reset_n,
  output logic       core_link_reset_n,
  output logic       link_reset_n,
  output logic [3:0] slice_reset_n
);

  logic core_pin_in_core;
  logic link_pin_in_core;
  logic core_pin_in_link;
  logic link_pin_in_link;

  // Synchronizers
  reset_sync u_core_in_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_pin_in_core)
  );

  reset_sync u_link_in_core (
    .clk         (core_clk),
    .rst_n_async (link_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_pin_in_core)
  );

  reset_sync u_core_in_link (
    .clk         (link_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_pin_in_link)
  );

  reset_sync u_link_in_link (
    .clk         (link_clk),
    .rst_n_async (link_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_pin_in_link)
  );

  // Core domain registers
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_pin_in_core;
    core_link_reset_n <= core_pin_in_core && link_pin_in_core;
  end

  // The slices get their reset one core cycle after the top's own logic.
  // One register per slice keeps the long spine nets off the top's tree.
  always_ff @(posedge core_clk) begin
    slice_reset_n <= {4{core_reset_n}};
  end

  // Link side register
  always_ff @(posedge link_clk) begin
    link_reset_n <= core_pin_in_link && link_pin_in_link;
  end

endmodule
