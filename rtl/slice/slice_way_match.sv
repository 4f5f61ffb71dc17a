// Match flags of one way against the lookup, computed in the read cycle
module slice_way_match (
  input  logic [56:0] entry,
  input  logic        bad,
  input  logic [23:0] line_tag,
  input  logic [5:0]  requester,
  input  logic        completion,
  input  logic        completion_eviction,
  input  logic [4:0]  completion_index,
  output logic        hit,
  output logic        busy,
  output logic        free,
  output logic        busy_invalid,
  output logic        eligible,
  output logic        sharer_match,
  output logic [1:0]  sharer_slot,
  output logic [4:0]  busy_index
);

  logic [23:0]      tag;
  logic [1:0]       state;
  logic             entry_busy;
  logic             coarse;
  logic [2:0]       pointer_count;
  logic [1:0]       victim_slot;
  logic [3:0][5:0]  pointer;
  logic [15:0]      groups;
  logic             tag_equal;
  logic             live;
  logic [3:0]       pointer_equal;
  logic [3:0]       pointer_used;
  logic             coarse_match;
  logic             index_equal;

  assign tag = entry[56:33];
  assign state = entry[32:31];
  assign entry_busy = entry[30];
  assign coarse = entry[29];
  assign pointer_count = entry[28:26];
  assign victim_slot = entry[25:24];
  assign pointer = entry[23:0];
  assign groups = entry[15:0];

  assign tag_equal = tag == line_tag;
  assign live = (state != 2'd0) | entry_busy;

  // sharer lookup
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pointer_equal[j] = pointer[j] == requester;
      pointer_used[j] = pointer_count > 3'(j);
    end
  end

  assign coarse_match = groups[requester[5:2]];
  assign sharer_match = coarse ? coarse_match : |(pointer_equal & pointer_used);

  always_comb begin
    sharer_slot = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (pointer_equal[j] && pointer_used[j]) begin
        sharer_slot = 2'(j);
      end
    end
  end

  // recall index held by a busy entry
  assign busy_index = (state == 2'd0) ? pointer[0][4:0] : pointer[victim_slot][4:0];
  assign index_equal = busy_index == completion_index;

  always_comb begin
    if (completion) begin
      hit = ~bad & tag_equal & entry_busy & index_equal
          & (completion_eviction ? (state == 2'd0) : (state == 2'd1));
    end else begin
      hit = ~bad & tag_equal & live;
    end
  end

  assign busy = ~bad & entry_busy;
  assign free = ~bad & ~entry_busy & (state == 2'd0);
  assign busy_invalid = ~bad & entry_busy & (state == 2'd0);
  assign eligible = ~bad & ~entry_busy;

endmodule
