// Decision cycle of a lookup: the new row, the response and the engine messages
//
// Every input comes from the read stage register, which already holds the
// forwarded row and the per-way match flags, so this cycle only reduces the
// flags across the ways and selects. The new entry is built for every way in
// parallel and the target way picks its own, which keeps the hit-way
// multiplexer off the row path.
module slice_lookup #(
  parameter int WAYS = 10,
  parameter int LEVELS = $clog2(WAYS),
  parameter int NODES = (1 << LEVELS) - 1
) (
  input  logic                   valid,
  input  logic                   row_access,
  input  logic                   completion,
  input  logic                   completion_eviction,
  input  logic                   replay,
  input  logic                   read_shared,
  input  logic                   read_exclusive,
  input  logic                   evict,
  input  logic                   configuration,
  input  logic [63:0]            request,
  input  logic [1:0]             port,
  input  logic                   policy_recall,
  input  logic [4:0]             completion_index,

  input  logic [WAYS-1:0][56:0]  entry,
  input  logic [WAYS-1:0]        bad,
  input  logic [WAYS-1:0]        hit,
  input  logic [WAYS-1:0]        busy,
  input  logic [WAYS-1:0]        free,
  input  logic [WAYS-1:0]        busy_invalid,
  input  logic [WAYS-1:0]        eligible,
  input  logic [WAYS-1:0]        sharer_match,
  input  logic [WAYS-1:0][1:0]   sharer_slot,
  input  logic [WAYS-1:0][4:0]   busy_index,
  input  logic [NODES-1:0]       plru_bits,
  input  logic [WAYS-1:0]        plru_victim,

  input  logic                   index_available,
  input  logic [4:0]             free_index,
  input  logic                   place_available,
  input  logic                   index_deferred,
  input  logic [15:0]            corrected_count,
  input  logic [15:0]            uncorrectable_count,
  input  logic [WAYS-1:0]        retired,
  input  logic                   reservation_held,
  input  logic                   reservation_own,
  input  logic                   reservation_line_other,
  input  logic                   reservation_set_other,

  output logic [WAYS-1:0][56:0]  new_entry,
  output logic [NODES-1:0]       new_plru,
  output logic                   plru_commit,
  output logic                   rsp_push,
  output logic [63:0]            rsp_data,
  output logic [1:0]             rsp_port,
  output logic                   rcl_push,
  output logic [73:0]            rcl_data,
  output logic                   def_push,
  output logic [71:0]            def_data,
  output logic                   index_take,
  output logic                   index_release,
  output logic                   defer_mark,
  output logic [4:0]             defer_index,
  output logic                   defer_clear,
  output logic                   place_release,
  output logic                   reservation_take,
  output logic                   reservation_clear,
  output logic                   inject_arm,
  output logic [3:0]             inject_way,
  output logic [5:0]             inject_first,
  output logic [5:0]             inject_second,
  output logic                   inject_both
);

  localparam int WAY_BITS = (LEVELS > 0) ? LEVELS : 1;

  localparam logic [3:0] GRANT_S = 4'd0;
  localparam logic [3:0] GRANT_E = 4'd1;
  localparam logic [3:0] DONE    = 4'd2;
  localparam logic [3:0] RETRY   = 4'd3;
  localparam logic [3:0] ERROR   = 4'd4;
  localparam logic [3:0] GRANT_R = 4'd8;

  function automatic bit node_used(int node);
    int depth;
    int first;
    int span;
    depth = 0;
    while (((1 << (depth + 1)) - 1) <= node) begin
      depth++;
    end
    span = 1 << (LEVELS - depth);
    first = (node - ((1 << depth) - 1)) * span;
    return (first + span / 2) < WAYS;
  endfunction

  // tree bits after a grant of way w: every node on its path points away from it
  function automatic logic [NODES-1:0] plru_update(logic [NODES-1:0] bits, int way);
    logic [NODES-1:0] updated;
    int node;
    int direction;
    updated = bits;
    node = 0;
    for (int d = 0; d < LEVELS; d++) begin
      direction = (way >> (LEVELS - 1 - d)) & 1;
      if (node_used(node)) begin
        updated[node] = (direction == 0);
      end
      node = 2 * node + 1 + direction;
    end
    return updated;
  endfunction

  function automatic logic [WAY_BITS-1:0] way_number(logic [WAYS-1:0] one_hot);
    logic [WAY_BITS-1:0] number;
    number = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (one_hot[w]) begin
        number = number | WAY_BITS'(w);
      end
    end
    return number;
  endfunction

  // request fields
  logic [23:0] line_tag;
  logic [9:0]  set_and_slice;
  logic [5:0]  requester;
  logic [19:0] request_tag;
  logic [2:0]  configuration_operation;
  logic        read_request;
  logic        set_request;

  assign line_tag = request[59:36];
  assign set_and_slice = request[35:26];
  assign requester = request[25:20];
  assign request_tag = request[19:0];
  assign configuration_operation = request[59:57];
  assign set_request = row_access & ~completion;
  assign read_request = set_request & (read_shared | read_exclusive);

  // reductions over the ways
  logic            any_hit;
  logic            any_bad;
  logic            any_free;
  logic            any_busy_invalid;
  logic            all_busy;
  logic            hit_busy;
  logic [WAYS-1:0] free_first;
  logic [WAYS-1:0] eligible_first;
  logic [WAYS-1:0] victim;

  assign any_hit = |hit;
  assign any_bad = |bad;
  assign any_free = |free;
  assign any_busy_invalid = |busy_invalid;
  assign all_busy = &busy;
  assign hit_busy = |(hit & busy);
  assign free_first = free & (~free + 1'b1);
  assign eligible_first = eligible & (~eligible + 1'b1);
  assign victim = (|(plru_victim & eligible)) ? plru_victim : eligible_first;

  // per-way cases and new entries
  logic [WAYS-1:0]       case_full;
  logic [WAYS-1:0][56:0] hit_entry_new;
  logic [WAYS-1:0][56:0] completion_entry_new;
  logic [WAYS-1:0][5:0]  next_victim_agent;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [23:0]     tag;
    logic [1:0]      state;
    logic            coarse;
    logic [2:0]      pointer_count;
    logic [1:0]      victim_slot;
    logic [3:0][5:0] pointer;
    logic [1:0]      slot_after;
    logic            matched;
    logic            shared_pointers;
    logic [56:0]     shared_from_exclusive;
    logic [56:0]     shared_added;
    logic [56:0]     coarse_added;
    logic [56:0]     converted;
    logic [56:0]     overflowed;
    logic [56:0]     exclusive;
    logic [56:0]     evicted;
    logic [56:0]     completed;
    logic [15:0]     groups;
    logic [15:0]     converted_groups;
    logic [3:0][5:0] pointer_added;
    logic [3:0][5:0] pointer_overflowed;
    logic [3:0][5:0] pointer_moved;
    logic [3:0][5:0] pointer_completed;
    logic [1:0]      last_slot;

    assign tag = entry[w][56:33];
    assign state = entry[w][32:31];
    assign coarse = entry[w][29];
    assign pointer_count = entry[w][28:26];
    assign victim_slot = entry[w][25:24];
    assign pointer = entry[w][23:0];
    assign slot_after = victim_slot + 2'd1;
    assign matched = sharer_match[w];
    assign shared_pointers = (state == 2'd1) & ~coarse;
    assign last_slot = 2'(pointer_count - 3'd1);

    assign case_full[w] = ~matched & shared_pointers & pointer_count[2];

    // read shared
    assign shared_from_exclusive = {tag, 2'd1, 1'b0, 1'b0, 3'd2, victim_slot, 12'd0, requester, pointer[0]};

    always_comb begin
      pointer_added = pointer;
      pointer_added[pointer_count[1:0]] = requester;
    end

    assign shared_added = {tag, 2'd1, 1'b0, 1'b0, pointer_count + 3'd1, victim_slot, pointer_added};

    always_comb begin
      groups = entry[w][15:0];
      groups[requester[5:2]] = 1'b1;
    end

    assign coarse_added = {entry[w][56:16], groups};

    always_comb begin
      converted_groups = '0;
      for (int j = 0; j < 4; j++) begin
        converted_groups[pointer[j][5:2]] = 1'b1;
      end
      converted_groups[requester[5:2]] = 1'b1;
    end

    assign converted = {tag, 2'd1, 1'b0, 1'b1, pointer_count, victim_slot, 8'd0, converted_groups};

    always_comb begin
      pointer_overflowed = pointer;
      pointer_overflowed[slot_after] = {1'b0, free_index};
    end

    assign overflowed = {tag, 2'd1, 1'b1, 1'b0, pointer_count, slot_after, pointer_overflowed};

    // read exclusive
    assign exclusive = {tag, 2'd2, 1'b0, 1'b0, 3'd1, 2'd0, 18'd0, requester};

    // evict
    always_comb begin
      pointer_moved = pointer;
      pointer_moved[sharer_slot[w]] = pointer[last_slot];
      pointer_moved[last_slot] = 6'd0;
    end

    always_comb begin
      if (matched && !coarse && pointer_count == 3'd1) begin
        evicted = '0;
      end else if (matched && !coarse) begin
        evicted = {tag, state, 1'b0, 1'b0, pointer_count - 3'd1, victim_slot, pointer_moved};
      end else begin
        evicted = entry[w];
      end
    end

    // completion of an overflow recall
    always_comb begin
      pointer_completed = pointer;
      pointer_completed[victim_slot] = requester;
    end

    assign completed = {tag, 2'd1, 1'b0, 1'b0, pointer_count, victim_slot, pointer_completed};
    assign completion_entry_new[w] = completion_eviction ? 57'd0 : completed;

    always_comb begin
      if (read_exclusive) begin
        hit_entry_new[w] = exclusive;
      end else if (evict) begin
        hit_entry_new[w] = evicted;
      end else if (matched) begin
        hit_entry_new[w] = entry[w];
      end else if (state == 2'd2) begin
        hit_entry_new[w] = shared_from_exclusive;
      end else if (coarse) begin
        hit_entry_new[w] = coarse_added;
      end else if (!pointer_count[2]) begin
        hit_entry_new[w] = shared_added;
      end else if (!policy_recall) begin
        hit_entry_new[w] = converted;
      end else if (index_available && !reservation_line_other) begin
        hit_entry_new[w] = overflowed;
      end else begin
        hit_entry_new[w] = entry[w];
      end
    end

    assign next_victim_agent[w] = pointer[slot_after];
  end

  // hit way, allocation and eviction
  logic            hit_full;
  logic            overflow_start;
  logic            eviction_start;
  logic            defer;
  logic [WAYS-1:0] allocate_way;
  logic [WAYS-1:0] evict_way;
  logic [56:0]     allocated;

  assign hit_full = |(hit & case_full);
  assign overflow_start = set_request & read_shared & any_hit & ~hit_busy & hit_full
                        & policy_recall & index_available & ~reservation_line_other;
  assign eviction_start = read_request & ~any_hit & ~any_bad & ~any_free & ~any_busy_invalid
                        & ~all_busy & index_available & ~reservation_set_other;
  assign defer = set_request & read_shared & hit_busy & (place_available | replay);
  assign allocate_way = (read_request & ~any_hit & ~any_bad & ~reservation_set_other) ? free_first : '0;
  assign evict_way = eviction_start ? victim : '0;
  assign allocated = {line_tag, read_exclusive ? 2'd2 : 2'd1, 1'b0, 1'b0, 3'd1, 2'd0, 18'd0, requester};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (completion && hit[w]) begin
        new_entry[w] = completion_entry_new[w];
      end else if (set_request && hit[w] && !busy[w]) begin
        new_entry[w] = hit_entry_new[w];
      end else if (allocate_way[w]) begin
        new_entry[w] = allocated;
      end else if (evict_way[w]) begin
        new_entry[w] = {entry[w][56:33], 2'd0, 1'b1, 1'b0, 3'd0, 2'd0, 19'd0, free_index};
      end else begin
        new_entry[w] = entry[w];
      end
    end
  end

  // entries seen by the messages
  logic [56:0] hit_old;
  logic [56:0] hit_completed;
  logic [56:0] victim_old;
  logic [4:0]  hit_busy_index;
  logic [5:0]  hit_next_victim;

  always_comb begin
    hit_old = '0;
    hit_completed = '0;
    victim_old = '0;
    hit_busy_index = '0;
    hit_next_victim = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit[w]) begin
        hit_old = hit_old | entry[w];
        hit_completed = hit_completed | completion_entry_new[w];
        hit_busy_index = hit_busy_index | busy_index[w];
        hit_next_victim = hit_next_victim | next_victim_agent[w];
      end
      if (victim[w]) begin
        victim_old = victim_old | entry[w];
      end
    end
  end

  logic [3:0]  hit_way_field;
  logic [3:0]  free_way_field;
  logic [33:0] hit_image;
  logic [33:0] completion_image;
  logic [33:0] miss_image;

  // response images
  assign hit_way_field = 4'(way_number(hit));
  assign free_way_field = 4'(way_number(free_first));
  assign hit_image = {hit_old[32:31], hit_old[29], hit_old[28:26], hit_old[23:0], hit_way_field};
  assign completion_image = {hit_completed[32:31], hit_completed[29], hit_completed[28:26],
                             hit_completed[23:0], hit_way_field};
  assign miss_image = {30'd0, free_way_field};

  // response
  logic        respond;
  logic [3:0]  code;
  logic [33:0] payload;

  always_comb begin
    respond = 1'b1;
    code = DONE;
    payload = '0;
    if (configuration) begin
      if (configuration_operation == 3'd4) begin
        payload = 34'(retired) << 2;
      end else if (configuration_operation[2]) begin
        code = ERROR;
        payload = 34'd2;
      end else if (configuration_operation == 3'd3) begin
        payload = {corrected_count, uncorrectable_count, 2'd0};
      end
    end else if (!row_access) begin
      code = ERROR;
      payload = 34'd1;
    end else if (completion) begin
      respond = ~completion_eviction;
      if (any_hit) begin
        code = GRANT_R;
        payload = completion_image;
      end else begin
        code = ERROR;
        payload = 34'd3;
      end
    end else if (any_hit && hit_busy) begin
      code = RETRY;
      if (read_shared) begin
        respond = ~defer;
        payload = 34'd2;
      end
    end else if (any_hit) begin
      payload = hit_image;
      if (read_exclusive) begin
        code = GRANT_E;
      end else if (read_shared && hit_full && policy_recall) begin
        respond = ~index_available | reservation_line_other;
        code = RETRY;
        payload = index_available ? 34'd0 : 34'd1;
      end else if (read_shared) begin
        code = GRANT_S;
      end
    end else if (any_bad) begin
      code = ERROR;
      payload = 34'd0;
    end else if (evict) begin
      payload = 34'd0;
    end else if (any_free && reservation_set_other) begin
      code = RETRY;
      payload = 34'd3;
    end else if (any_free) begin
      code = read_exclusive ? GRANT_E : GRANT_S;
      payload = miss_image;
    end else if (any_busy_invalid) begin
      code = RETRY;
      payload = 34'd3;
    end else if (all_busy) begin
      code = RETRY;
      payload = 34'd0;
    end else begin
      code = RETRY;
      payload = index_available ? 34'd3 : 34'd1;
    end
  end

  assign rsp_push = valid & respond;
  assign rsp_data = {code, request_tag, requester, payload};
  assign rsp_port = port;

  // recall descriptor
  assign rcl_push = valid & (overflow_start | eviction_start);

  always_comb begin
    if (eviction_start) begin
      rcl_data = {1'b1, free_index, victim_old[56:33], set_and_slice,
                  victim_old[32:31] == 2'd2, victim_old[28:26], victim_old[29], victim_old[23:0], 5'd0};
    end else begin
      rcl_data = {1'b0, free_index, request[59:26], hit_next_victim, requester, request_tag, port};
    end
  end

  // deferred read or completion done
  assign def_push = valid & (defer | (completion & index_deferred));
  assign def_data = defer ? {1'b0, hit_busy_index, request, port} : {1'b1, completion_index, 66'd0};

  // pseudo-LRU
  logic            grant_hit;
  logic [WAYS-1:0] grant_way;

  assign grant_hit = (completion & ~completion_eviction)
                   | (set_request & read_exclusive & ~hit_busy)
                   | (set_request & read_shared & ~hit_busy & ~(hit_full & policy_recall));
  assign grant_way = (grant_hit ? hit : '0) | allocate_way;
  assign plru_commit = valid & (|grant_way);

  always_comb begin
    new_plru = plru_bits;
    for (int w = 0; w < WAYS; w++) begin
      if (grant_way[w]) begin
        new_plru = plru_update(plru_bits, w);
      end
    end
  end

  // resources
  assign index_take = valid & (overflow_start | eviction_start);
  assign index_release = valid & completion;
  assign defer_mark = valid & defer;
  assign defer_index = hit_busy_index;
  assign defer_clear = valid & completion & index_deferred;
  assign place_release = valid & replay;

  // retry reservation
  // A write that meets a busy line and a miss that has no way to take are the
  // retries that take it. The retries that the reservation itself causes come
  // only while it is held, so they never take it.
  logic write_behind_busy;
  logic miss_without_way;
  logic retry_taking;

  assign write_behind_busy = read_exclusive & any_hit & hit_busy;
  assign miss_without_way = ~any_hit & ~any_bad & ~any_free
                          & (any_busy_invalid | (all_busy ? read_exclusive : index_available));
  assign retry_taking = read_request & (write_behind_busy | miss_without_way);
  assign reservation_take = valid & ~reservation_held & retry_taking;
  assign reservation_clear = valid & row_access & reservation_own & respond & (code != RETRY);

  // error injection
  assign inject_arm = valid & configuration & (configuration_operation == 3'd2);
  assign inject_way = request[51:48];
  assign inject_first = request[47:42];
  assign inject_second = request[41:36];
  assign inject_both = request[35];

endmodule
