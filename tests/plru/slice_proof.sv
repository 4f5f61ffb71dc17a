// Reset and invariants around the equivalence module of the two cut slices
module slice_proof (
  input wire         core_clk,
  input wire         rst_n_free,
  input wire         req_valid,
  input wire [63:0]  req_data,
  input wire [1:0]   req_port,
  input wire         req_policy,
  input wire         rsp_ready,
  input wire         rcl_ready,
  input wire         def_ready,
  input wire         cpl_valid,
  input wire [72:0]  cpl_data,
  input wire [639:0] mem_read_free
);
  wire s1_valid, s1_row, s2_valid, s2_row, s2_rcl_push;
  wire [14:0] s1_plru_a, s1_plru_b, s2_plru_a, s2_plru_b;
  wire [9:0] s1_victim_a, s1_victim_b;
  wire [639:0] s2_word_a, s2_word_b;
  wire [73:0] s2_rcl_a, s2_rcl_b;

  // two cycles of reset reach every flop through the reset register
  reg [1:0] age = 2'd0;
  always @(posedge core_clk) if (age != 2'd3) age <= age + 2'd1;

  equiv u_equiv (.core_clk(core_clk), .rst_n((age == 2'd3) & rst_n_free), .scan_en(1'b0), .scan_in(4'd0),
    .req_valid(req_valid), .req_data(req_data), .req_port(req_port), .req_policy(req_policy),
    .rsp_ready(rsp_ready), .rcl_ready(rcl_ready), .def_ready(def_ready), .cpl_valid(cpl_valid),
    .cpl_data(cpl_data), .mem_read_free(mem_read_free),
    .s1_valid_gold(s1_valid), .s1_row_gold(s1_row), .s2_valid_gold(s2_valid), .s2_row_gold(s2_row),
    .s2_rcl_push_gold(s2_rcl_push),
    .s1_plru_gold(s1_plru_a), .s1_plru_thr_gate(s1_plru_b),
    .s1_plru_victim_gold(s1_victim_a), .s1_plru_victim_thr_gate(s1_victim_b),
    .s2_plru_gold(s2_plru_a), .s2_plru_thr_gate(s2_plru_b),
    .s2_word_gold(s2_word_a), .s2_word_thr_gate(s2_word_b),
    .s2_rcl_data_gold(s2_rcl_a), .s2_rcl_data_thr_gate(s2_rcl_b));

  // The registers that the early write can change are not name-matched, so
  // the induction is told that they agree wherever a lookup uses them.
`ifndef OUTPUTS_ONLY
  always @* begin
    if (s1_valid && s1_row) assert (s1_plru_a == s1_plru_b && s1_victim_a == s1_victim_b);
    if (s2_valid && s2_row) assert (s2_plru_a == s2_plru_b && s2_word_a == s2_word_b);
    if (s2_rcl_push) assert (s2_rcl_a == s2_rcl_b);
  end
`endif
endmodule
