// Directory slice: 256 sets of WAYS ways in WAYS/2 single-port memories
//
// We start a lookup on every other edge and write the row of the lookup before
// on the edge between, so one memory port serves both. The read cycle corrects
// the set and computes the per-way match flags, the decision cycle builds the
// new row and the messages, and the third cycle encodes and writes the row. A
// lookup right behind one of the same set takes that lookup's new row and tree
// bits from the write stage register in its read cycle, not from the memory.
module dir_slice #(
  parameter int WAYS = 10
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  input  logic [63:0]  req_data,
  input  logic [1:0]   req_port,
  input  logic         req_policy,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  output logic [1:0]   rsp_port,
  input  logic         rsp_ready,
  output logic         rcl_valid,
  output logic [73:0]  rcl_data,
  input  logic         rcl_ready,
  output logic         def_valid,
  output logic [71:0]  def_data,
  output logic         def_policy,
  input  logic         def_ready,
  input  logic         cpl_valid,
  input  logic [72:0]  cpl_data,
  output logic         cpl_ready
);

  localparam int MEMORIES = WAYS / 2;
  localparam int LEVELS = $clog2(WAYS);
  localparam int NODES = (1 << LEVELS) - 1;
  localparam int QUEUE_DEPTH = 3;
  localparam int COUNT_BITS = $clog2(WAYS + 1);

  // The scan chains are stitched after synthesis, which connects scan_in and
  // scan_out.
  assign scan_out = 4'd0;

  // Reset register
  // The reset pin is registered like every other port, so that its
  // distribution to all flops has the whole cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Checks armed by a full reset
  logic checks_on;

  reset_seen u_checks_on (
    .clk   (core_clk),
    .rst_n (reset_n),
    .seen  (checks_on)
  );

  // initialization sweep
  logic       init_done;
  logic [7:0] init_set;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
      init_set <= '0;
    end else if (!init_done) begin
      init_set <= init_set + 8'd1;
      init_done <= init_set == 8'd255;
    end
  end

  // slot phase
  logic write_slot;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // input registers
  logic        req_held;
  logic [63:0] req_word;
  logic [1:0]  req_source;
  logic        req_recall;
  logic        req_ready_q;
  logic        req_take;
  logic        req_start;
  logic        cpl_held;
  logic [72:0] cpl_word;
  logic        cpl_ready_q;
  logic        cpl_take;
  logic        cpl_start;
  logic        req_held_next;
  logic        cpl_held_next;

  assign req_take = req_valid & req_ready_q;
  assign cpl_take = cpl_valid & cpl_ready_q;
  assign req_held_next = (req_held & ~req_start) | req_take;
  assign cpl_held_next = (cpl_held & ~cpl_start) | cpl_take;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      req_held <= 1'b0;
      req_ready_q <= 1'b0;
      cpl_held <= 1'b0;
      cpl_ready_q <= 1'b0;
    end else begin
      req_held <= req_held_next;
      req_ready_q <= init_done & ~req_held_next;
      cpl_held <= cpl_held_next;
      cpl_ready_q <= init_done & ~cpl_held_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      req_word <= '0;
      req_source <= '0;
      req_recall <= 1'b0;
    end else if (req_take) begin
      req_word <= req_data;
      req_source <= req_port;
      req_recall <= req_policy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cpl_word <= '0;
    end else if (cpl_take) begin
      cpl_word <= cpl_data;
    end
  end

  assign req_ready = req_ready_q;
  assign cpl_ready = cpl_ready_q;

  // arbiter: completions and replays ahead of new requests
  logic        pick_cpl;
  logic        candidate;
  logic [63:0] candidate_request;
  logic [1:0]  candidate_port;
  logic        candidate_policy;
  logic        candidate_completion;
  logic        candidate_replay;
  logic [3:0]  candidate_opcode;
  logic        candidate_row;
  logic [7:0]  candidate_set;

  assign pick_cpl = cpl_held;
  assign candidate = cpl_held | req_held;
  assign candidate_completion = pick_cpl & cpl_word[72];
  assign candidate_replay = pick_cpl & ~cpl_word[72];

  // A replay carries the region policy that its read had when accepted, and a
  // completion, which the policy does not steer, is looked up as a recall region.
  always_comb begin
    if (!pick_cpl) begin
      candidate_request = req_word;
      candidate_port = req_source;
      candidate_policy = req_recall;
    end else if (cpl_word[72]) begin
      candidate_request = {4'd0, cpl_word[65:34], 2'd0, cpl_word[27:22], cpl_word[21:2]};
      candidate_port = cpl_word[1:0];
      candidate_policy = 1'b1;
    end else begin
      candidate_request = cpl_word[65:2];
      candidate_port = cpl_word[1:0];
      candidate_policy = cpl_word[66];
    end
  end

  assign candidate_opcode = candidate_request[63:60];
  assign candidate_row = candidate_completion | (candidate_opcode[3:2] == 2'd0 && candidate_opcode[1:0] != 2'd3);
  assign candidate_set = candidate_request[35:28];

  // admission
  logic [$clog2(QUEUE_DEPTH+1)-1:0] rsp_count;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] rcl_count;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] def_count;
  logic                             s1_valid;
  logic                             s1_may_recall;
  logic                             candidate_may_respond;
  logic                             candidate_may_recall;
  logic                             candidate_may_defer;
  logic                             room;
  logic                             start;

  // A candidate waits only for the queues that it can push into: every
  // lookup but the completion of an eviction's recall may respond, only a
  // read that looks up a set may send a descriptor, and only a shared read
  // or a completion may put a read back into the deferred queue. The lookup
  // in its decision cycle has not pushed yet, so it holds a place too, in the
  // descriptor queue only if it reads a set, since no other lookup can start
  // a recall. At one recall a cycle half of the lookups are completions, and
  // a place held for them cost the slice read slots.
  assign candidate_may_respond = ~(candidate_completion & cpl_word[71]);
  assign candidate_may_recall = ~candidate_completion & (candidate_opcode == 4'd0 || candidate_opcode == 4'd1);
  assign candidate_may_defer = candidate_completion | (candidate_opcode == 4'd0);
  assign room = (~candidate_may_respond | (32'(rsp_count) + 32'(s1_valid) < QUEUE_DEPTH))
              & (~candidate_may_recall | (32'(rcl_count) + 32'(s1_may_recall) < QUEUE_DEPTH))
              & (~candidate_may_defer | (32'(def_count) + 32'(s1_valid) < QUEUE_DEPTH));
  assign start = init_done & ~write_slot & candidate & room;
  assign req_start = start & ~pick_cpl;
  assign cpl_start = start & pick_cpl;

  // lookup start register
  logic        s0_valid;
  logic        s0_row;
  logic        s0_completion;
  logic        s0_completion_eviction;
  logic        s0_replay;
  logic        s0_read_shared;
  logic        s0_read_exclusive;
  logic        s0_evict;
  logic        s0_configuration;
  logic [63:0] s0_request;
  logic [1:0]  s0_port;
  logic        s0_policy;
  logic [4:0]  s0_index;
  logic        s0_forward;
  logic        s1_row;
  logic [7:0]  s1_set;
  logic        forward;

  assign forward = s1_valid & s1_row & candidate_row & (s1_set == candidate_set);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s0_row <= 1'b0;
      s0_completion <= 1'b0;
      s0_completion_eviction <= 1'b0;
      s0_replay <= 1'b0;
      s0_read_shared <= 1'b0;
      s0_read_exclusive <= 1'b0;
      s0_evict <= 1'b0;
      s0_configuration <= 1'b0;
      s0_request <= '0;
      s0_port <= '0;
      s0_policy <= 1'b0;
      s0_index <= '0;
      s0_forward <= 1'b0;
    end else begin
      s0_valid <= start;
      s0_row <= start & candidate_row;
      s0_completion <= candidate_completion;
      s0_completion_eviction <= cpl_word[71];
      s0_replay <= candidate_replay;
      s0_read_shared <= ~candidate_completion & (candidate_opcode == 4'd0);
      s0_read_exclusive <= ~candidate_completion & (candidate_opcode == 4'd1);
      s0_evict <= ~candidate_completion & (candidate_opcode == 4'd2);
      s0_configuration <= ~candidate_completion & (candidate_opcode == 4'd15);
      s0_request <= candidate_request;
      s0_port <= candidate_port;
      s0_policy <= candidate_policy;
      s0_index <= cpl_word[70:66];
      s0_forward <= start & forward;
    end
  end

  // memories
  logic                        mem_ce;
  logic                        mem_we;
  logic [7:0]                  mem_addr;
  logic [MEMORIES-1:0][127:0]  mem_wdata;
  logic [MEMORIES-1:0][127:0]  mem_rdata;
  logic [WAYS-1:0][63:0]       row_code;
  logic                        s2_valid;
  logic                        s2_row;
  logic [7:0]                  s2_set;
  logic                        row_write;

  assign row_write = init_done & write_slot & s2_valid & s2_row;
  assign mem_ce = ~init_done | row_write | (~write_slot & start & candidate_row);
  assign mem_we = ~init_done | write_slot;
  assign mem_addr = ~init_done ? init_set : (write_slot ? s2_set : candidate_set);

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    assign mem_wdata[m] = init_done ? {row_code[2*m+1], row_code[2*m]} : 128'd0;

    sram_256x128 u_sram (
      .clk   (core_clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata[m]),
      .rdata (mem_rdata[m])
    );
  end

  // read cycle: correction, forward and match flags
  logic [WAYS-1:0][63:0] s2_word;
  logic [WAYS-1:0]       s2_raw;
  logic [NODES-1:0]      s2_plru;
  logic [WAYS-1:0][63:0] c0_word;
  logic [WAYS-1:0]       c0_bad;
  logic [WAYS-1:0]       c0_single;
  logic [WAYS-1:0]       c0_hit;
  logic [WAYS-1:0]       c0_busy;
  logic [WAYS-1:0]       c0_free;
  logic [WAYS-1:0]       c0_busy_invalid;
  logic [WAYS-1:0]       c0_eligible;
  logic [WAYS-1:0]       c0_sharer_match;
  logic [WAYS-1:0][1:0]  c0_sharer_slot;
  logic [WAYS-1:0][4:0]  c0_busy_index;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [63:0] stored;
    logic [56:0] corrected;
    logic        single_error;
    logic        double_error;

    assign stored = mem_rdata[w/2][64*(w%2) +: 64];

    secded_decode u_decode (
      .code         (stored),
      .data         (corrected),
      .single_error (single_error),
      .double_error (double_error)
    );

    // An uncorrectable way keeps its raw word so that it is written back as read.
    assign c0_word[w] = s0_forward ? s2_word[w] : (double_error ? stored : {7'd0, corrected});
    assign c0_bad[w] = s0_forward ? s2_raw[w] : double_error;
    assign c0_single[w] = single_error;

    slice_way_match u_match (
      .entry               (c0_word[w][56:0]),
      .bad                 (c0_bad[w]),
      .line_tag            (s0_request[59:36]),
      .requester           (s0_request[25:20]),
      .completion          (s0_completion),
      .completion_eviction (s0_completion_eviction),
      .completion_index    (s0_index),
      .hit                 (c0_hit[w]),
      .busy                (c0_busy[w]),
      .free                (c0_free[w]),
      .busy_invalid        (c0_busy_invalid[w]),
      .eligible            (c0_eligible[w]),
      .sharer_match        (c0_sharer_match[w]),
      .sharer_slot         (c0_sharer_slot[w]),
      .busy_index          (c0_busy_index[w])
    );
  end

  // tree bits of the set
  logic [NODES-1:0] plru_read;
  logic [NODES-1:0] c0_plru;
  logic [WAYS-1:0]  c0_plru_victim;
  logic             s2_plru_commit;
  logic [NODES-1:0] s2_plru_steered;
  logic [WAYS-1:0]  retired;

  // A node whose one side holds only retired ways points to the other side
  // once a grant writes the set's bits. Only the write stage does this, where
  // the bits reach both the array and the forward path early in the cycle.
  function automatic logic [NODES-1:0] plru_steer(logic [NODES-1:0] bits, logic [WAYS-1:0] out);
    logic [NODES-1:0] steered;
    int first;
    int span;
    logic left_out;
    logic right_out;
    steered = bits;
    for (int node = 0; node < NODES; node++) begin
      span = 1 << (LEVELS - $clog2(node + 2) + 1);
      first = (node + 1 - (1 << ($clog2(node + 2) - 1))) * span;
      if (first + span / 2 < WAYS) begin
        left_out = 1'b1;
        right_out = 1'b1;
        for (int way = first; way < first + span && way < WAYS; way++) begin
          if (way < first + span / 2) begin
            left_out &= out[way];
          end else begin
            right_out &= out[way];
          end
        end
        if (left_out && !right_out) begin
          steered[node] = 1'b1;
        end else if (right_out && !left_out) begin
          steered[node] = 1'b0;
        end
      end
    end
    return steered;
  endfunction

  assign s2_plru_steered = s2_plru_commit ? plru_steer(s2_plru, retired) : s2_plru;

  slice_plru_array #(
    .WAYS (WAYS)
  ) u_plru (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .read_set   (s0_request[35:28]),
    .read_bits  (plru_read),
    .write      (s2_valid & s2_plru_commit),
    .write_set  (s2_set),
    .write_bits (s2_plru_steered)
  );

  assign c0_plru = s0_forward ? s2_plru_steered : plru_read;

  slice_plru_victim #(
    .WAYS (WAYS)
  ) u_victim (
    .bits   (c0_plru),
    .victim (c0_plru_victim)
  );

  // deferred reads by recall index
  logic [31:0] deferred;

  // decision stage register
  logic                  s1_completion;
  logic                  s1_completion_eviction;
  logic                  s1_replay;
  logic                  s1_read_shared;
  logic                  s1_read_exclusive;
  logic                  s1_evict;
  logic                  s1_configuration;
  logic [63:0]           s1_request;
  logic [1:0]            s1_port;
  logic                  s1_policy;
  logic [4:0]            s1_index;
  logic [WAYS-1:0][56:0] s1_entry;
  logic [WAYS-1:0][6:0]  s1_upper;
  logic [WAYS-1:0]       s1_bad;
  logic [WAYS-1:0]       s1_hit;
  logic [WAYS-1:0]       s1_busy;
  logic [WAYS-1:0]       s1_free;
  logic [WAYS-1:0]       s1_busy_invalid;
  logic [WAYS-1:0]       s1_eligible;
  logic [WAYS-1:0]       s1_sharer_match;
  logic [WAYS-1:0][1:0]  s1_sharer_slot;
  logic [WAYS-1:0][4:0]  s1_busy_index;
  logic [NODES-1:0]      s1_plru;
  logic [WAYS-1:0]       s1_plru_victim;
  logic                  s1_index_deferred;
  logic [WAYS-1:0]       s1_single;
  logic                  s1_forward;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_may_recall <= 1'b0;
      s1_row <= 1'b0;
      s1_completion <= 1'b0;
      s1_completion_eviction <= 1'b0;
      s1_replay <= 1'b0;
      s1_read_shared <= 1'b0;
      s1_read_exclusive <= 1'b0;
      s1_evict <= 1'b0;
      s1_configuration <= 1'b0;
      s1_request <= '0;
      s1_port <= '0;
      s1_policy <= 1'b0;
      s1_index <= '0;
      s1_entry <= '0;
      s1_upper <= '0;
      s1_bad <= '0;
      s1_hit <= '0;
      s1_busy <= '0;
      s1_free <= '0;
      s1_busy_invalid <= '0;
      s1_eligible <= '0;
      s1_sharer_match <= '0;
      s1_sharer_slot <= '0;
      s1_busy_index <= '0;
      s1_plru <= '0;
      s1_plru_victim <= '0;
      s1_index_deferred <= 1'b0;
      s1_single <= '0;
      s1_forward <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_may_recall <= s0_row & (s0_read_shared | s0_read_exclusive);
      s1_row <= s0_row;
      s1_completion <= s0_completion;
      s1_completion_eviction <= s0_completion_eviction;
      s1_replay <= s0_replay;
      s1_read_shared <= s0_read_shared;
      s1_read_exclusive <= s0_read_exclusive;
      s1_evict <= s0_evict;
      s1_configuration <= s0_configuration;
      s1_request <= s0_request;
      s1_port <= s0_port;
      s1_policy <= s0_policy;
      s1_index <= s0_index;
      for (int w = 0; w < WAYS; w++) begin
        s1_entry[w] <= c0_word[w][56:0];
        s1_upper[w] <= c0_word[w][63:57];
      end
      s1_bad <= c0_bad;
      s1_hit <= c0_hit & ~retired;
      s1_busy <= c0_busy | retired;
      s1_free <= c0_free & ~retired;
      s1_busy_invalid <= c0_busy_invalid & ~retired;
      s1_eligible <= c0_eligible & ~retired;
      s1_sharer_match <= c0_sharer_match;
      s1_sharer_slot <= c0_sharer_slot;
      s1_busy_index <= c0_busy_index;
      s1_plru <= c0_plru;
      s1_plru_victim <= c0_plru_victim;
      s1_index_deferred <= deferred[s0_index];
      s1_single <= c0_single;
      s1_forward <= s0_forward;
    end
  end

  assign s1_set = s1_request[35:28];

  // way retirement
  // Added after layout closure as a functional ECO, so that a part with a
  // defective SRAM ships with its two ways retired. A lookup never overlaps
  // the decision of the one before, so masking the flags as they enter stage 1
  // and the uncorrectable flag as it leaves gives every lookup one mask. The
  // raw write-back keeps the unmasked uncorrectable flag.
  logic            retire_operation;
  logic            retire_write;
  logic [WAYS-1:0] d1_bad;

  assign retire_operation = s1_configuration & (s1_request[59:57] == 3'd4);
  assign retire_write = s1_valid & retire_operation & s1_request[56];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      retired <= '0;
    end else if (retire_write) begin
      retired <= retired | s1_request[36 +: WAYS];
    end
  end

  assign d1_bad = s1_bad & ~retired;

  // error counts of the lookup, ways in service only
  logic                  counted_read;
  logic [COUNT_BITS-1:0] corrected_errors;
  logic [COUNT_BITS-1:0] uncorrectable_errors;

  assign counted_read = s1_valid & s1_row & ~s1_forward;

  always_comb begin
    corrected_errors = '0;
    uncorrectable_errors = '0;
    for (int w = 0; w < WAYS; w++) begin
      corrected_errors = corrected_errors + COUNT_BITS'(s1_single[w] & ~retired[w]);
      uncorrectable_errors = uncorrectable_errors + COUNT_BITS'(d1_bad[w]);
    end
  end

  // decision cycle
  logic                  index_available;
  logic [4:0]            free_index;
  logic [31:0]           index_in_use;
  logic [4:0]            place_count;
  logic [15:0]           corrected_count;
  logic [15:0]           uncorrectable_count;
  logic [WAYS-1:0][56:0] new_entry;
  logic [NODES-1:0]      new_plru;
  logic                  plru_commit;
  logic                  rsp_push;
  logic [63:0]           rsp_push_data;
  logic [1:0]            rsp_push_port;
  logic                  rcl_push;
  logic [73:0]           rcl_push_data;
  logic                  def_push;
  logic [71:0]           def_push_data;
  logic                  index_take;
  logic                  index_release;
  logic                  defer_mark;
  logic [4:0]            defer_index;
  logic                  defer_clear;
  logic                  place_release;
  logic                  inject_arm;
  logic [3:0]            inject_way_new;
  logic [5:0]            inject_first_new;
  logic [5:0]            inject_second_new;
  logic                  inject_both_new;
  logic                  reservation_held;
  logic                  reservation_own;
  logic                  reservation_line_other;
  logic                  reservation_set_other;
  logic                  reservation_take;
  logic                  reservation_clear;
  logic [31:0]           reserved_line;
  logic [5:0]            reserved_requester;

  slice_lookup #(
    .WAYS (WAYS)
  ) u_lookup (
    .valid               (s1_valid),
    .row_access          (s1_row),
    .completion          (s1_completion),
    .completion_eviction (s1_completion_eviction),
    .replay              (s1_replay),
    .read_shared         (s1_read_shared),
    .read_exclusive      (s1_read_exclusive),
    .evict               (s1_evict),
    .configuration       (s1_configuration),
    .request             (s1_request),
    .port                (s1_port),
    .policy_recall       (s1_policy),
    .completion_index    (s1_index),
    .entry               (s1_entry),
    .bad                 (d1_bad),
    .hit                 (s1_hit),
    .busy                (s1_busy),
    .free                (s1_free),
    .busy_invalid        (s1_busy_invalid),
    .eligible            (s1_eligible),
    .sharer_match        (s1_sharer_match),
    .sharer_slot         (s1_sharer_slot),
    .busy_index          (s1_busy_index),
    .plru_bits           (s1_plru),
    .plru_victim         (s1_plru_victim),
    .index_available     (index_available),
    .free_index          (free_index),
    .place_available     (~place_count[4]),
    .index_deferred      (s1_index_deferred),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .retired             (retired),
    .reservation_held       (reservation_held),
    .reservation_own        (reservation_own),
    .reservation_line_other (reservation_line_other),
    .reservation_set_other  (reservation_set_other),
    .new_entry           (new_entry),
    .new_plru            (new_plru),
    .plru_commit         (plru_commit),
    .rsp_push            (rsp_push),
    .rsp_data            (rsp_push_data),
    .rsp_port            (rsp_push_port),
    .rcl_push            (rcl_push),
    .rcl_data            (rcl_push_data),
    .def_push            (def_push),
    .def_data            (def_push_data),
    .index_take          (index_take),
    .index_release       (index_release),
    .defer_mark          (defer_mark),
    .defer_index         (defer_index),
    .defer_clear         (defer_clear),
    .place_release       (place_release),
    .reservation_take    (reservation_take),
    .reservation_clear   (reservation_clear),
    .inject_arm          (inject_arm),
    .inject_way          (inject_way_new),
    .inject_first        (inject_first_new),
    .inject_second       (inject_second_new),
    .inject_both         (inject_both_new)
  );

  // retry reservation
  slice_reservation u_reservation (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .read_request     (s0_request),
    .decision_valid   (s1_valid),
    .decision_request (s1_request),
    .take             (reservation_take),
    .clear            (reservation_clear),
    .held             (reservation_held),
    .own              (reservation_own),
    .line_other       (reservation_line_other),
    .set_other        (reservation_set_other),
    .line             (reserved_line),
    .requester        (reserved_requester)
  );

  // recall indices
  slice_index_pool u_pool (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .take          (index_take),
    .release_index (index_release),
    .released      (s1_index),
    .available     (index_available),
    .lowest_free   (free_index),
    .in_use        (index_in_use)
  );

  // deferred marks and places
  logic [31:0] deferred_set;
  logic [31:0] deferred_clear;

  always_comb begin
    deferred_set = '0;
    deferred_clear = '0;
    if (defer_mark) begin
      deferred_set[defer_index] = 1'b1;
    end
    if (defer_clear) begin
      deferred_clear[s1_index] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      deferred <= '0;
      place_count <= '0;
    end else begin
      deferred <= (deferred & ~deferred_clear) | deferred_set;
      place_count <= place_count + 5'(defer_mark) - 5'(place_release);
    end
  end

  // write stage register
  logic              s2_rsp_push;
  logic [63:0]       s2_rsp_data;
  logic [1:0]        s2_rsp_port;
  logic              s2_rcl_push;
  logic [73:0]       s2_rcl_data;
  logic              s2_def_push;
  logic [71:0]       s2_def_data;
  logic              s2_def_policy;
  logic [COUNT_BITS-1:0] s2_corrected_errors;
  logic [COUNT_BITS-1:0] s2_uncorrectable_errors;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_row <= 1'b0;
      s2_set <= '0;
      s2_word <= '0;
      s2_raw <= '0;
      s2_plru <= '0;
      s2_plru_commit <= 1'b0;
      s2_rsp_push <= 1'b0;
      s2_rsp_data <= '0;
      s2_rsp_port <= '0;
      s2_rcl_push <= 1'b0;
      s2_rcl_data <= '0;
      s2_def_push <= 1'b0;
      s2_def_data <= '0;
      s2_def_policy <= 1'b0;
      s2_corrected_errors <= '0;
      s2_uncorrectable_errors <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_row <= s1_valid & s1_row;
      s2_set <= s1_set;
      for (int w = 0; w < WAYS; w++) begin
        s2_word[w] <= {s1_upper[w], new_entry[w]};
      end
      s2_raw <= s1_bad;
      s2_plru <= new_plru;
      s2_plru_commit <= plru_commit;
      s2_rsp_push <= rsp_push;
      s2_rsp_data <= rsp_push_data;
      s2_rsp_port <= rsp_push_port;
      s2_rcl_push <= rcl_push;
      s2_rcl_data <= rcl_push_data;
      s2_def_push <= def_push;
      s2_def_data <= def_push_data;
      s2_def_policy <= s1_policy & ~def_push_data[71];
      s2_corrected_errors <= counted_read ? corrected_errors : '0;
      s2_uncorrectable_errors <= counted_read ? uncorrectable_errors : '0;
    end
  end

  // error injection
  logic       inject_armed;
  logic [3:0] inject_way;
  logic [5:0] inject_first;
  logic [5:0] inject_second;
  logic       inject_both;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
      inject_way <= '0;
      inject_first <= '0;
      inject_second <= '0;
      inject_both <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
      inject_way <= inject_way_new;
      inject_first <= inject_first_new;
      inject_second <= inject_second_new;
      inject_both <= inject_both_new;
    end else if (row_write) begin
      inject_armed <= 1'b0;
    end
  end

  // encode and write
  slice_row_write #(
    .WAYS (WAYS)
  ) u_write (
    .word          (s2_word),
    .raw           (s2_raw),
    .inject        (inject_armed),
    .inject_way    (inject_way),
    .inject_first  (inject_first),
    .inject_second (inject_second),
    .inject_both   (inject_both),
    .code          (row_code)
  );

  // error counters
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  assign corrected_sum = {1'b0, corrected_count} + 17'(s2_corrected_errors);
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + 17'(s2_uncorrectable_errors);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
    end
  end

  // output queues
  slice_output_queue #(
    .WIDTH (66),
    .DEPTH (QUEUE_DEPTH)
  ) u_rsp_queue (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .push      (s2_rsp_push),
    .push_data ({s2_rsp_port, s2_rsp_data}),
    .out_valid (rsp_valid),
    .out_data  ({rsp_port, rsp_data}),
    .out_ready (rsp_ready),
    .count     (rsp_count)
  );

  slice_output_queue #(
    .WIDTH (74),
    .DEPTH (QUEUE_DEPTH)
  ) u_rcl_queue (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .push      (s2_rcl_push),
    .push_data (s2_rcl_data),
    .out_valid (rcl_valid),
    .out_data  (rcl_data),
    .out_ready (rcl_ready),
    .count     (rcl_count)
  );

  slice_output_queue #(
    .WIDTH (73),
    .DEPTH (QUEUE_DEPTH)
  ) u_def_queue (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .push      (s2_def_push),
    .push_data ({s2_def_policy, s2_def_data}),
    .out_valid (def_valid),
    .out_data  ({def_policy, def_data}),
    .out_ready (def_ready),
    .count     (def_count)
  );

  // pipeline invariants
  property forward_only_same_set;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) (s0_valid && s0_forward) |-> (s2_valid && s2_row && s2_set == s0_request[35:28]);
  endproperty
  assert property (forward_only_same_set);

  property one_hit_at_most;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) (s1_valid && s1_row) |-> $onehot0(s1_hit);
  endproperty
  assert property (one_hit_at_most);

  property read_only_in_read_slot;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) (init_done && mem_ce && !mem_we) |-> !write_slot;
  endproperty
  assert property (read_only_in_read_slot);

  property descriptor_only_where_held;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) rcl_push |-> s1_may_recall;
  endproperty
  assert property (descriptor_only_where_held);

  property places_bounded;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) (place_count <= 5'd16) && !(place_release && !defer_mark && place_count == 5'd0);
  endproperty
  assert property (places_bounded);

  property closed_during_sweep;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) !init_done |-> !req_ready && !cpl_ready;
  endproperty
  assert property (closed_during_sweep);

  // reservation invariants
  // The read cycle compares against the reservation registers, which only a
  // decision cycle loads, so a read cycle never coincides with a decision.
  property read_and_decision_apart;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) !(s0_valid && s1_valid);
  endproperty
  assert property (read_and_decision_apart);

  // The flags come from the read cycle and must equal a compare made now.
  logic decision_line_equal;
  logic decision_requester_equal;

  assign decision_line_equal = s1_request[59:28] == reserved_line;
  assign decision_requester_equal = s1_request[25:20] == reserved_requester;

  property reservation_flags_current;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      s1_valid |-> reservation_own == (reservation_held && decision_line_equal && decision_requester_equal)
                && reservation_line_other == (reservation_held && decision_line_equal && !decision_requester_equal)
                && reservation_set_other == (reservation_held && s1_set == reserved_line[7:0]
                                             && !(decision_line_equal && decision_requester_equal));
  endproperty
  assert property (reservation_flags_current);

  logic [3:0] rsp_push_code;

  assign rsp_push_code = rsp_push_data[63:60];

  property no_recall_on_reserved_line_for_others;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      (rcl_push && !rcl_push_data[73] && reservation_held && rcl_push_data[67:36] == reserved_line)
      |-> rcl_push_data[27:22] == reserved_requester;
  endproperty
  assert property (no_recall_on_reserved_line_for_others);

  property no_eviction_in_reserved_set_for_others;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      (rcl_push && rcl_push_data[73] && reservation_held && s1_set == reserved_line[7:0]) |-> reservation_own;
  endproperty
  assert property (no_eviction_in_reserved_set_for_others);

  property no_allocation_in_reserved_set_for_others;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      (s1_valid && s1_row && !s1_completion && !(|s1_hit) && rsp_push
       && (rsp_push_code == 4'd0 || rsp_push_code == 4'd1) && reservation_held && s1_set == reserved_line[7:0])
      |-> reservation_own;
  endproperty
  assert property (no_allocation_in_reserved_set_for_others);

  property guarded_retry_changes_nothing;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      (s1_valid && reservation_set_other && rsp_push && rsp_push_code == 4'd3)
      |-> !plru_commit && !index_take && !rcl_push && new_entry == s1_entry;
  endproperty
  assert property (guarded_retry_changes_nothing);

  property completion_never_retried;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      (s1_valid && s1_completion) |-> !(rsp_push && rsp_push_code == 4'd3) && !reservation_take;
  endproperty
  assert property (completion_never_retried);

  property take_on_write_or_way_retry;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      reservation_take |-> rsp_push && rsp_push_code == 4'd3
                           && (rsp_push_data[1:0] == 2'd3 || (rsp_push_data[1:0] == 2'd0 && s1_read_exclusive));
  endproperty
  assert property (take_on_write_or_way_retry);

  property every_write_or_way_retry_takes_when_free;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      (s1_valid && s1_row && !s1_completion && (s1_read_shared || s1_read_exclusive) && !reservation_held
       && rsp_push && rsp_push_code == 4'd3
       && (rsp_push_data[1:0] == 2'd3 || (rsp_push_data[1:0] == 2'd0 && s1_read_exclusive)))
      |-> reservation_take;
  endproperty
  assert property (every_write_or_way_retry_takes_when_free);

  property released_by_own_answer;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on)
      (s1_valid && s1_row && reservation_own && rsp_push && rsp_push_code != 4'd3) |=> !reservation_held;
  endproperty
  assert property (released_by_own_answer);

  property deferred_mark_needs_busy_index;
    @(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_on) defer_mark |-> index_in_use[defer_index];
  endproperty
  assert property (deferred_mark_needs_busy_index);

endmodule
