// Testbench of the SRAM wrappers and macro models

module tb_memories #(
  parameter int CYCLES = 20000
);

  logic clk;
  logic read_clk;
  int   failures;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Second clock of the two-clock register file, unrelated period
  initial begin
    read_clk = 1'b0;
    #2;
    forever #7 read_clk = ~read_clk;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Address biased to a few rows, so reads meet recent writes
  function automatic int random_address(input int size);
    return ($urandom_range(3, 0) == 0) ? $urandom_range(3, 0) : $urandom_range(size - 1, 0);
  endfunction

  // sram_256x128

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic [127:0] sram_model [256];
  logic [127:0] sram_expected;
  bit           sram_done;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  function automatic logic [127:0] random_128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  initial begin
    sram_done = 1'b0;
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = '0;
    sram_wdata = '0;

    // Fill every row
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = 8'(row);
      sram_wdata = random_128();
      sram_model[row] = sram_wdata;
    end

    // Replace, not merge: all ones, then all zeros, then read
    @(negedge clk);
    sram_addr = 8'd17;
    sram_wdata = '1;
    @(negedge clk);
    sram_wdata = '0;
    sram_model[17] = '0;
    @(negedge clk);
    sram_we = 1'b0;
    @(negedge clk);
    sram_ce = 1'b0;
    if (sram_rdata !== '0) begin
      fail($sformatf("sram: write merged with the old word, read %h", sram_rdata));
    end
    sram_expected = sram_rdata;

    // Random reads, writes and idle cycles
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      sram_ce = ($urandom_range(4, 0) != 0);
      sram_we = 1'($urandom_range(1, 0));
      sram_addr = 8'(random_address(256));
      sram_wdata = random_128();
      @(posedge clk);
      if (sram_ce && !sram_we) begin
        sram_expected = sram_model[sram_addr];
      end
      if (sram_ce && sram_we) begin
        sram_model[sram_addr] = sram_wdata;
      end
      #1;
      if (sram_rdata !== sram_expected) begin
        fail($sformatf("sram: read %h, expected %h", sram_rdata, sram_expected));
      end
    end
    @(negedge clk);
    sram_ce = 1'b0;
    sram_done = 1'b1;
  end

  // rf_128x64 and rf_64x64, both ports on clk

  logic        small_wen;
  logic [6:0]  small_waddr;
  logic [63:0] small_wdata;
  logic        small_ren;
  logic [6:0]  small_raddr;
  logic [63:0] deep_rdata;
  logic [63:0] shallow_rdata;
  logic [63:0] deep_model [128];
  logic [63:0] shallow_model [64];
  logic [63:0] deep_expected;
  logic [63:0] shallow_expected;
  bit          small_done;

  rf_128x64 u_rf_128x64 (
    .clk   (clk),
    .wen   (small_wen),
    .waddr (small_waddr),
    .wdata (small_wdata),
    .ren   (small_ren),
    .raddr (small_raddr),
    .rdata (deep_rdata)
  );

  rf_64x64 u_rf_64x64 (
    .clk   (clk),
    .wen   (small_wen),
    .waddr (small_waddr[5:0]),
    .wdata (small_wdata),
    .ren   (small_ren),
    .raddr (small_raddr[5:0]),
    .rdata (shallow_rdata)
  );

  initial begin
    small_done = 1'b0;
    small_wen = 1'b0;
    small_ren = 1'b0;
    small_waddr = '0;
    small_raddr = '0;
    small_wdata = '0;

    // Fill every row
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      small_wen = 1'b1;
      small_waddr = 7'(row);
      small_wdata = {$urandom(), $urandom()};
      deep_model[row] = small_wdata;
      shallow_model[row % 64] = small_wdata;
    end
    @(negedge clk);
    small_wen = 1'b0;
    deep_expected = deep_rdata;
    shallow_expected = shallow_rdata;

    // Random traffic on both ports, read of the written row returns the old word
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      small_wen = 1'($urandom_range(1, 0));
      small_ren = 1'($urandom_range(1, 0));
      small_waddr = 7'(random_address(128));
      small_raddr = ($urandom_range(3, 0) == 0) ? small_waddr : 7'(random_address(128));
      small_wdata = {$urandom(), $urandom()};
      @(posedge clk);
      if (small_ren) begin
        deep_expected = deep_model[small_raddr];
        shallow_expected = shallow_model[small_raddr[5:0]];
      end
      if (small_wen) begin
        deep_model[small_waddr] = small_wdata;
        shallow_model[small_waddr[5:0]] = small_wdata;
      end
      #1;
      if (deep_rdata !== deep_expected) begin
        fail($sformatf("rf_128x64: read %h, expected %h", deep_rdata, deep_expected));
      end
      if (shallow_rdata !== shallow_expected) begin
        fail($sformatf("rf_64x64: read %h, expected %h", shallow_rdata, shallow_expected));
      end
    end
    @(negedge clk);
    small_wen = 1'b0;
    small_ren = 1'b0;
    small_done = 1'b1;
  end

  // rf_64x64_2clk, write on clk and read on read_clk

  logic        dual_wen;
  logic [5:0]  dual_waddr;
  logic [63:0] dual_wdata;
  logic        dual_ren;
  logic [5:0]  dual_raddr;
  logic [63:0] dual_rdata;
  logic [63:0] dual_model [64];
  bit          dual_done;

  rf_64x64_2clk u_rf_64x64_2clk (
    .wclk  (clk),
    .wen   (dual_wen),
    .waddr (dual_waddr),
    .wdata (dual_wdata),
    .rclk  (read_clk),
    .ren   (dual_ren),
    .raddr (dual_raddr),
    .rdata (dual_rdata)
  );

  // Writes go to one half while reads check the other half, then the halves swap
  task automatic dual_write_half(input int half);
    for (int step = 0; step < 200; step++) begin
      @(negedge clk);
      dual_wen = 1'($urandom_range(1, 0));
      dual_waddr = 6'(32 * half + $urandom_range(31, 0));
      dual_wdata = {$urandom(), $urandom()};
      @(posedge clk);
      if (dual_wen) begin
        dual_model[dual_waddr] = dual_wdata;
      end
    end
    @(negedge clk);
    dual_wen = 1'b0;
  endtask

  task automatic dual_read_half(input int half);
    logic [63:0] expected;
    for (int step = 0; step < 200; step++) begin
      @(negedge read_clk);
      dual_ren = 1'b1;
      dual_raddr = 6'(32 * half + $urandom_range(31, 0));
      expected = dual_model[dual_raddr];
      @(posedge read_clk);
      #1;
      if (dual_rdata !== expected) begin
        fail($sformatf("rf_64x64_2clk: read %h at %0d, expected %h", dual_rdata, dual_raddr, expected));
      end
    end
    @(negedge read_clk);
    dual_ren = 1'b0;
  endtask

  initial begin
    dual_done = 1'b0;
    dual_wen = 1'b0;
    dual_ren = 1'b0;
    dual_waddr = '0;
    dual_raddr = '0;
    dual_wdata = '0;

    // Fill every row
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      dual_wen = 1'b1;
      dual_waddr = 6'(row);
      dual_wdata = {$urandom(), $urandom()};
      dual_model[row] = dual_wdata;
    end
    @(negedge clk);
    dual_wen = 1'b0;

    for (int round = 0; round < 20; round++) begin
      fork
        dual_write_half(round % 2);
        dual_read_half(1 - round % 2);
      join
    end
    dual_done = 1'b1;
  end

  // Write mask of the register file model

  logic        mask_wen;
  logic [63:0] mask_wdata;
  logic [63:0] mask_bits;
  logic        mask_ren;
  logic [63:0] mask_rdata;
  bit          mask_done;

  fakeregfile_64x64 u_masked (
    .wclk      (clk),
    .wen_in    (mask_wen),
    .waddr_in  (6'd9),
    .wdata_in  (mask_wdata),
    .wmask_in  (mask_bits),
    .rclk      (clk),
    .ren_in    (mask_ren),
    .raddr_in  (6'd9),
    .rdata_out (mask_rdata)
  );

  initial begin
    mask_done = 1'b0;
    mask_ren = 1'b0;
    @(negedge clk);
    mask_wen = 1'b1;
    mask_wdata = 64'h0123_4567_89ab_cdef;
    mask_bits = '1;
    @(negedge clk);
    mask_wdata = 64'hffff_ffff_0000_0000;
    mask_bits = 64'h00ff_00ff_00ff_00ff;
    @(negedge clk);
    mask_wen = 1'b0;
    mask_ren = 1'b1;
    @(negedge clk);
    mask_ren = 1'b0;
    if (mask_rdata !== 64'h01ff_45ff_8900_cd00) begin
      fail($sformatf("fakeregfile_64x64 mask: read %h", mask_rdata));
    end
    mask_done = 1'b1;
  end


  initial begin
    failures = 0;
    wait (sram_done && small_done && dual_done && mask_done);
    if (failures != 0) begin
      $fatal(1, "tb_memories: %0d failures", failures);
    end
    $display("tb_memories: PASS");
    $finish;
  end

endmodule
