// Encoding of the new row before its write, with the armed error injection
module slice_row_write #(
  parameter int WAYS = 10
) (
  input  logic [WAYS-1:0][63:0] word,
  input  logic [WAYS-1:0]       raw,
  input  logic                  inject,
  input  logic [3:0]            inject_way,
  input  logic [5:0]            inject_first,
  input  logic [5:0]            inject_second,
  input  logic                  inject_both,
  output logic [WAYS-1:0][63:0] code
);

  logic [63:0] flip;

  // a bit named twice is inverted once
  always_comb begin
    flip = '0;
    flip[inject_first] = 1'b1;
    if (inject_both) begin
      flip[inject_second] = 1'b1;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [63:0] encoded;
    logic        selected;

    secded_encode u_encode (
      .data (word[w][56:0]),
      .code (encoded)
    );

    assign selected = inject & (inject_way == 4'(w));
    assign code[w] = (raw[w] ? word[w] : encoded) ^ (selected ? flip : 64'd0);
  end

endmodule
