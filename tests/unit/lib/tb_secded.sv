// Testbench of secded_encode and secded_decode

module tb_secded;

  localparam int RandomWords = 2000;
  localparam int DoubleSamples = 1000000;

  logic [56:0] data;
  logic [63:0] code;
  logic [63:0] received;
  logic [56:0] corrected;
  logic        single_error;
  logic        double_error;

  int failures;
  int checks;

  secded_encode u_encode (
    .data (data),
    .code (code)
  );

  secded_decode u_decode (
    .code         (received),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // Reference encoder, written from the entry format independently of the RTL
  function automatic logic [63:0] reference_code(input logic [56:0] value);
    logic [63:0] word;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if (position != 1 && position != 2 && position != 4 && position != 8 && position != 16 && position != 32) begin
        word[position] = value[next];
        next++;
      end
    end
    for (int c = 0; c < 6; c++) begin
      for (int position = 1; position < 64; position++) begin
        if (position != (1 << c) && (position & (1 << c)) != 0) begin
          word[1 << c] = word[1 << c] ^ word[position];
        end
      end
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [56:0] random_data();
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    return value[56:0];
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %s data=%h code=%h received=%h corrected=%h single=%b double=%b", message, data, code, received, corrected, single_error, double_error);
    end
  endtask

  task automatic apply(input logic [56:0] value, input logic [63:0] flips);
    data = value;
    #1;
    received = code ^ flips;
    #1;
    checks++;
  endtask

  // Clean word: matches the reference and decodes without flags
  task automatic check_clean(input logic [56:0] value);
    apply(value, '0);
    if (code !== reference_code(value)) begin
      fail("encoding differs from the reference");
    end
    if (corrected !== value || single_error !== 1'b0 || double_error !== 1'b0) begin
      fail("clean word");
    end
  endtask

  // Every single flip, data, check and parity bits alike
  task automatic check_singles(input logic [56:0] value);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      apply(value, 64'd1 << bit_index);
      if (corrected !== value || single_error !== 1'b1 || double_error !== 1'b0) begin
        fail($sformatf("single error at bit %0d", bit_index));
      end
    end
  endtask

  task automatic check_double(input logic [56:0] value, input int first, input int second);
    apply(value, (64'd1 << first) | (64'd1 << second));
    if (single_error !== 1'b0 || double_error !== 1'b1) begin
      fail($sformatf("double error at bits %0d and %0d", first, second));
    end
  endtask

  initial begin
    failures = 0;
    checks = 0;

    // Known answers
    apply(57'd1, '0);
    if (code !== 64'h0000_0000_0000_000f) begin
      fail("known answer, data bit 0");
    end
    apply(57'd1 << 56, '0);
    if (code !== 64'h8000_0001_0001_0117) begin
      fail("known answer, data bit 56");
    end

    // Clean and single errors
    check_clean('0);
    check_clean('1);
    check_singles('0);
    check_singles('1);
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      check_clean(57'd1 << bit_index);
      check_singles(57'd1 << bit_index);
    end
    for (int word = 0; word < RandomWords; word++) begin
      logic [56:0] value;
      value = random_data();
      check_clean(value);
      check_singles(value);
    end

    // Every pair once on one random word, then random pairs on random words
    begin
      logic [56:0] value;
      value = random_data();
      for (int first = 0; first < 64; first++) begin
        for (int second = first + 1; second < 64; second++) begin
          check_double(value, first, second);
        end
      end
    end
    for (int sample = 0; sample < DoubleSamples; sample++) begin
      int first;
      int second;
      first = $urandom_range(63, 0);
      second = $urandom_range(62, 0);
      if (second >= first) begin
        second++;
      end
      check_double(random_data(), first, second);
    end

    if (failures != 0) begin
      $fatal(1, "tb_secded: %0d of %0d checks failed", failures, checks);
    end
    $display("tb_secded: PASS, %0d checks", checks);
    $finish;
  end

endmodule
