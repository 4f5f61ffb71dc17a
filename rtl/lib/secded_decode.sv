// (64,57) SEC-DED decoder of a directory entry
//
// We compute the six-bit syndrome and the parity of the whole word. An odd
// parity means one flip, at the position that the syndrome names (zero for
// the parity bit itself), and an even parity with a non-zero syndrome means
// two. Each data bit compares the syndrome with its own constant position, so
// the path is the syndrome tree, one AND of seven inputs and one XOR. After
// two flips the data is the uncorrected extract.

module secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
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

  logic [5:0] syndrome;
  logic       parity_error;
  logic       syndrome_nonzero;

  // Syndrome and overall parity
  for (genvar c = 0; c < 6; c++) begin : g_syndrome
    assign syndrome[c] = ^(code & check_mask(c));
  end

  assign parity_error = ^code;
  assign syndrome_nonzero = |syndrome;

  // Correction
  for (genvar index = 0; index < 57; index++) begin : g_data
    localparam int Position = data_position(index);
    logic flip;
    assign flip = parity_error & (syndrome == Position[5:0]);
    assign data[index] = code[Position] ^ flip;
  end

  // Error flags
  assign single_error = parity_error;
  assign double_error = syndrome_nonzero & ~parity_error;

endmodule
