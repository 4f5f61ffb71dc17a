// Arms a unit's assertions once its reset has been held

// A simulation from a random start leaves every register, reset pipelines
// included, at a random value until the reset has reached it, so assertions
// wait until rst_n has been low for ArmCycles cycles in a row. Both registers
// start from the values of the initial block in simulation. Only assertions read the
// output, so synthesis removes the module.
module reset_seen #(
  parameter int ArmCycles = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  logic [3:0] low_cycles;
  logic       seen_q;

  initial begin
    low_cycles = 4'd0;
    seen_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 4'd0;
    end
    else if (low_cycles != 4'(ArmCycles)) begin
      low_cycles <= low_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (low_cycles == 4'(ArmCycles)) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
