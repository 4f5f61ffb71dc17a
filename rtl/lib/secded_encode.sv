// (64,57) SEC-DED encoder of a directory entry

module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Codeword position of data bit index (positions that are not powers of two, ascending)
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 0;
    count = -1;
    for (int candidate = 1; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        count++;
        if (count == index) begin
          position = candidate;
        end
      end
    end
    return position;
  endfunction

  // Positions covered by check bit c
  function automatic logic [63:0] check_mask(input int c);
    logic [63:0] mask;
    mask = '0;
    for (int position = 1; position < 64; position++) begin
      mask[position] = ((position >> c) % 2) == 1;
    end
    return mask;
  endfunction

  logic [63:0] spread;
  logic [5:0]  check;
  logic [63:1] hamming;

  // Data bits at their positions
  assign spread[0] = 1'b0;

  for (genvar c = 0; c < 6; c++) begin : g_check_gap
    assign spread[2 ** c] = 1'b0;
  end

  for (genvar index = 0; index < 57; index++) begin : g_spread
    assign spread[data_position(index)] = data[index];
  end

  // Check bits
  for (genvar c = 0; c < 6; c++) begin : g_check
    assign check[c] = ^(spread & check_mask(c));
  end

  // Hamming word
  for (genvar position = 1; position < 64; position++) begin : g_hamming
    if ((position & (position - 1)) == 0) begin : g_check_bit
      assign hamming[position] = check[$clog2(position)];
    end
    else begin : g_data_bit
      assign hamming[position] = spread[position];
    end
  end

  // Overall parity makes the 64-bit word even
  assign code[63:1] = hamming;
  assign code[0] = ^hamming;

endmodule
