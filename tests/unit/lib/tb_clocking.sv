// Testbench of clock_gate, sync_2ff and reset_sync

module tb_clocking;

  logic clk;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   gated_edges;
  int   failures;

  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic       rst_n_async;
  logic       scan_mode;
  logic       rst_n;
  logic [7:0] launch = 8'd0;
  logic [7:0] capture;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_2ff (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // A register on clk feeding one on gated_clk must hand over its old value
  always @(posedge clk) begin
    launch <= launch + 8'd1;
  end

  always @(posedge gated_clk) begin
    capture <= launch;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  // Edges of gated_clk in the next eight clock cycles
  task automatic expect_edges(input int expected, input string name);
    int first_count;
    first_count = gated_edges;
    repeat (8) @(negedge clk);
    if (gated_edges - first_count != expected) begin
      fail($sformatf("clock_gate %s: %0d edges, expected %0d", name, gated_edges - first_count, expected));
    end
  endtask

  initial begin
    failures = 0;
    gated_edges = 0;
    enable = 1'b0;
    test_enable = 1'b0;
    sync_d = '0;
    rst_n_async = 1'b0;
    scan_mode = 1'b0;

    // Clock gate
    @(negedge clk);
    expect_edges(0, "disabled");
    enable = 1'b1;
    expect_edges(8, "enabled");
    enable = 1'b0;
    test_enable = 1'b1;
    expect_edges(8, "test enable");
    test_enable = 1'b0;
    expect_edges(0, "disabled again");

    // Hand-over from clk to gated_clk
    enable = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (capture !== launch - 8'd1) begin
        fail($sformatf("clock_gate: gated register took %0d from %0d", capture, launch));
      end
    end
    enable = 1'b0;

    // Enable that falls while clk is high is held by the latch until clk falls
    @(negedge clk);
    enable = 1'b1;
    @(posedge clk);
    #1;
    enable = 1'b0;
    if (gated_clk !== 1'b1) begin
      fail("clock_gate: gated_clk cut short while clk is high");
    end
    @(negedge clk);
    #1;
    if (gated_clk !== 1'b0) begin
      fail("clock_gate: gated_clk high while clk is low");
    end

    // Two-flop synchronizer: a change shows at the second edge
    @(negedge clk);
    sync_d = 4'ha;
    @(posedge clk);
    #1;
    if (sync_q === 4'ha) begin
      fail("sync_2ff: output after one edge");
    end
    @(posedge clk);
    #1;
    if (sync_q !== 4'ha) begin
      fail($sformatf("sync_2ff: %h after two edges", sync_q));
    end

    // Reset synchronizer: release and assertion both take two edges
    repeat (3) @(posedge clk);
    #1;
    if (rst_n !== 1'b0) begin
      fail("reset_sync: not in reset");
    end
    @(negedge clk);
    rst_n_async = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n !== 1'b0) begin
      fail("reset_sync: released after one edge");
    end
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1) begin
      fail("reset_sync: not released after two edges");
    end
    @(negedge clk);
    rst_n_async = 1'b0;
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1) begin
      fail("reset_sync: asserted after one edge");
    end
    @(posedge clk);
    #1;
    if (rst_n !== 1'b0) begin
      fail("reset_sync: not asserted after two edges");
    end

    // Scan mode passes the reset straight through
    scan_mode = 1'b1;
    rst_n_async = 1'b1;
    #1;
    if (rst_n !== 1'b1) begin
      fail("reset_sync: scan bypass, high");
    end
    rst_n_async = 1'b0;
    #1;
    if (rst_n !== 1'b0) begin
      fail("reset_sync: scan bypass, low");
    end

    if (failures != 0) begin
      $fatal(1, "tb_clocking: %0d failures", failures);
    end
    $display("tb_clocking: PASS");
    $finish;
  end

endmodule
