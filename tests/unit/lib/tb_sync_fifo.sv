// Testbench of sync_fifo against a queue model

module tb_sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int CYCLES = 20000,
  // Push while full once, to see the protocol assertion fire
  parameter bit ILLEGAL_PUSH = 1'b0
);

  localparam int CountWidth = $clog2(DEPTH + 1);

  logic                  clk;
  logic                  rst_n;
  logic                  push;
  logic [WIDTH-1:0]      push_data;
  logic                  pop;
  logic [WIDTH-1:0]      pop_data;
  logic                  empty;
  logic                  full;
  logic [CountWidth-1:0] count;

  logic [WIDTH-1:0] model [$];
  int failures;
  int pops;

  sync_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .pop_data  (pop_data),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Outputs against the model, checked before each edge
  task automatic check_outputs();
    if (count !== CountWidth'(model.size())) begin
      fail($sformatf("count %0d, model %0d", count, model.size()));
    end
    if (empty !== (model.size() == 0)) begin
      fail($sformatf("empty %b with %0d words", empty, model.size()));
    end
    if (full !== (model.size() == DEPTH)) begin
      fail($sformatf("full %b with %0d words", full, model.size()));
    end
    if (model.size() != 0 && pop_data !== model[0]) begin
      fail($sformatf("pop_data %h, model %h", pop_data, model[0]));
    end
  endtask

  initial begin
    failures = 0;
    pops = 0;
    rst_n = 1'b0;
    push = 1'b0;
    pop = 1'b0;
    push_data = '0;

    // Reset with junk on the inputs, 16 cycles as the interface requires
    repeat (15) begin
      @(negedge clk);
      push = 1'b1;
      pop = 1'b1;
    end
    @(negedge clk);
    rst_n = 1'b1;
    push = 1'b0;
    pop = 1'b0;

    // Random traffic, phases of high and low fill
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int push_percent;
      @(negedge clk);
      check_outputs();
      push_percent = ((cycle / 500) % 2 == 0) ? 70 : 30;
      push = (model.size() < DEPTH) && ($urandom_range(99, 0) < push_percent);
      pop = (model.size() > 0) && ($urandom_range(99, 0) >= push_percent);
      push_data = WIDTH'($urandom());
      @(posedge clk);
      if (pop) begin
        void'(model.pop_front());
        pops++;
      end
      if (push) begin
        model.push_back(push_data);
      end
    end

    // Reset in mid-traffic empties it
    @(negedge clk);
    push = 1'b0;
    pop = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    model.delete();
    check_outputs();

    // Fill, drain
    for (int word = 0; word < DEPTH; word++) begin
      @(negedge clk);
      push = 1'b1;
      push_data = WIDTH'(word + 1);
      @(posedge clk);
      model.push_back(push_data);
    end
    @(negedge clk);
    push = 1'b0;
    check_outputs();
    if (ILLEGAL_PUSH) begin
      push = 1'b1;
      @(negedge clk);
      $display("tb_sync_fifo: push while full went unnoticed");
      $finish;
    end
    for (int word = 0; word < DEPTH; word++) begin
      @(negedge clk);
      check_outputs();
      pop = 1'b1;
      @(posedge clk);
      void'(model.pop_front());
      pops++;
    end
    @(negedge clk);
    pop = 1'b0;
    check_outputs();

    if (failures != 0) begin
      $fatal(1, "tb_sync_fifo depth %0d: %0d failures", DEPTH, failures);
    end
    $display("tb_sync_fifo depth %0d: PASS, %0d words popped", DEPTH, pops);
    $finish;
  end

endmodule
