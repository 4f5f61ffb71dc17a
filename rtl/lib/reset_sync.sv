// Active-low reset synchronizer with scan bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic metastable;
  logic synchronized;

  // Both edges of the reset pass through two flops, because no flop of the
  // library has an asynchronous reset. The reset therefore takes effect two
  // edges after rst_n_async falls.
  always_ff @(posedge clk) begin
    metastable <= rst_n_async;
    synchronized <= metastable;
  end

  // Scan bypass
  assign rst_n = scan_mode ? rst_n_async : synchronized;

endmodule
