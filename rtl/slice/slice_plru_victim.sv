// Way named by the pseudo-LRU bits of a set, as a one-hot vector
module slice_plru_victim #(
  parameter int WAYS = 10,
  parameter int LEVELS = $clog2(WAYS),
  parameter int NODES = (1 << LEVELS) - 1
) (
  input  logic [NODES-1:0] bits,
  output logic [WAYS-1:0]  victim
);

  logic [LEVELS-1:0] way;

  // unused nodes are constant zero, so the walk never leaves the existing ways
  always_comb begin
    int node;
    node = 0;
    way = '0;
    for (int d = 0; d < LEVELS; d++) begin
      way[LEVELS-1-d] = bits[node];
      node = 2 * node + 1 + int'(bits[node]);
    end
  end

  always_comb begin
    victim = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = (way == LEVELS'(w));
    end
  end

endmodule
