// Reference model and scoreboard of the sparse coherence directory
package dir_ref_pkg;

  // opcodes
  localparam bit [3:0] OP_RD_SHARED = 4'd0;
  localparam bit [3:0] OP_RD_EXCL   = 4'd1;
  localparam bit [3:0] OP_EVICT     = 4'd2;
  localparam bit [3:0] OP_CFG       = 4'd15;

  // response codes
  localparam bit [3:0] RSP_GRANT_S = 4'd0;
  localparam bit [3:0] RSP_GRANT_E = 4'd1;
  localparam bit [3:0] RSP_DONE    = 4'd2;
  localparam bit [3:0] RSP_RETRY   = 4'd3;
  localparam bit [3:0] RSP_ERROR   = 4'd4;
  localparam bit [3:0] RSP_GRANT_R = 4'd8;

  localparam int WAYS         = 10;
  localparam int PLRU_STATES  = 512;
  localparam int RESV_CYCLES  = 4096;
  localparam int SETS         = 256;
  localparam int SLICES       = 4;
  localparam int PORTS        = 4;
  localparam int INDICES      = 32;
  localparam int DEFER_PLACES = 16;

  // lookup kinds
  localparam int LK_PORT   = 0;
  localparam int LK_REPLAY = 1;
  localparam int LK_CPL    = 2;

  // fates of a lookup
  localparam int F_RSP   = 0;
  localparam int F_DEFER = 1;
  localparam int F_OVFL  = 2;
  localparam int F_NONE  = 3;

  // request states
  localparam int RQ_NEW      = 0;
  localparam int RQ_APPLIED  = 1;
  localparam int RQ_DEFERRED = 2;
  localparam int RQ_OVFL     = 3;
  localparam int RQ_DONE     = 4;
  localparam int RQ_LOST     = 5;

  localparam real T_NEVER = 1.0e30;
  bit resv_trace;

  typedef struct packed {
    bit [23:0] tag;
    bit [1:0]  state;
    bit        busy;
    bit        coarse;
    bit [2:0]  count;
    bit [1:0]  vslot;
    bit [23:0] sharers;
  } entry_t;

  typedef struct {
    entry_t    e;
    bit [63:0] flip;
    int        rid;
  } way_t;

  typedef struct {
    int  stream;
    real lo;
    real hi;
  } grant_rec_t;

  // The last row write of a set that landed an injection keeps the way's
  // flips from before it, because a lookup right behind that write takes the
  // row from the forward register, without the flip.
  typedef struct {
    way_t       w[WAYS];
    bit [PLRU_STATES-1:0] plru;
    grant_rec_t grants[$];
    bit         flip_landed;
    int         landed_way;
    bit [63:0]  flip_before;
  } set_t;

  typedef struct {
    int        kind;
    int        req_id;
    bit [63:0] data;
    int        port;
    bit        policy;
    int        rid;
    bit        isolated;
    int        stream;
    real       lo;
    real       hi;
  } lk_op_t;

  typedef struct {
    bit        rsp;
    bit [63:0] rsp_data;
    bit [63:0] care;
    int        rsp_req;
    int        rsp_port;
    bit        cnt_chk;
    int        corr;
    int        umin;
    int        umax;
    int        fate;
    int        rid;
    int        new_rid;
    int        done_rid;
    bit        blocked;
    bit        bad;
    int        busy_kind;
    string     why;
  } lk_res_t;

  typedef struct {
    int        kind;
    bit [33:0] line;
    int        set;
    int        way;
    bit [5:0]  victim;
    bit [5:0]  requester;
    bit [19:0] tag;
    int        port;
    int        req_id;
    bit [5:0]  recipients[$];
    bit        excl;
    lk_op_t    deferred[$];
    lk_op_t    replays[$];
    int        state;
    int        ordinal;
    real       t_done;
  } ctx_t;

  // recall message fields
  typedef struct {
    bit [33:0] line;
    bit [5:0]  target;
    int        gidx;
    bit        epoch;
    bit        kind;
    bit        resent;
    bit        excl;
    int        n;
    int        k;
    real       t;
  } msg_t;

  // one recall as the link side sees it, from its first message to its completion
  typedef struct {
    int        slice;
    int        gidx;
    bit [33:0] line;
    bit        kind;
    longint    key;
    int        ordinal;
    int        ctx_rid;
    bit        epoch;
    int        n;
    int        round_k;
    int        rounds;
    int        resets_at_round;
    int        owed;
    real       ready_time;
    bit        model_done;
    msg_t      msgs[$];
  } gen_t;

  // request fields
  function automatic bit [3:0] req_op(bit [63:0] d);
    return d[63:60];
  endfunction

  function automatic bit [33:0] req_addr(bit [63:0] d);
    return d[59:26];
  endfunction

  function automatic bit [5:0] req_agent(bit [63:0] d);
    return d[25:20];
  endfunction

  function automatic bit [19:0] req_tag(bit [63:0] d);
    return d[19:0];
  endfunction

  function automatic int addr_slice(bit [33:0] a);
    return int'(a[1:0]);
  endfunction

  function automatic int addr_set(bit [33:0] a);
    return int'(a[9:2]);
  endfunction

  function automatic bit [23:0] addr_tag(bit [33:0] a);
    return a[33:10];
  endfunction

  function automatic bit [33:0] mk_addr(int slice, int set, bit [23:0] tag);
    bit [33:0] a;
    a = {tag, set[7:0], slice[1:0]};
    return a;
  endfunction

  function automatic bit [63:0] mk_req(bit [3:0] op, bit [33:0] addr, bit [5:0] agent, bit [19:0] tag);
    return {op, addr, agent, tag};
  endfunction

  function automatic bit [63:0] mk_rsp(bit [3:0] code, bit [19:0] tag, bit [5:0] requester, bit [33:0] payload);
    return {code, tag, requester, payload};
  endfunction

  function automatic longint gen_key(bit kind, bit [33:0] line);
    longint k;
    k = {29'd0, kind, line};
    return k;
  endfunction

  // entry fields
  function automatic bit [5:0] ptr(entry_t e, int j);
    return e.sharers[6*j +: 6];
  endfunction

  function automatic entry_t set_ptr(entry_t e, int j, bit [5:0] agent);
    e.sharers[6*j +: 6] = agent;
    return e;
  endfunction

  function automatic bit [33:0] image(entry_t e, int way);
    bit [3:0] w;
    w = way[3:0];
    return {e.state, e.coarse, e.count, e.sharers, w};
  endfunction

  // pointer slots past the count carry no meaning, so they are not compared
  function automatic bit [63:0] image_care(entry_t e);
    bit [63:0] m;
    m = '1;
    if (e.state != 0 && !e.coarse) begin
      for (int j = 0; j < 4; j++) begin
        if (j >= e.count) m[4 + 6*j +: 6] = '0;
      end
    end
    return m;
  endfunction

  // pseudo-LRU tree
  function automatic int plru_victim(bit [8:0] p);
    int a;
    int b;
    int c;
    if (p[0]) return 8 + int'(p[8]);
    a = p[1];
    b = p[2 + a];
    c = p[4 + 2*a + b];
    return a*4 + b*2 + c;
  endfunction

  function automatic bit [8:0] plru_touch(bit [8:0] p, int w);
    int a;
    int b;
    int c;
    if (w >= 8) begin
      p[0] = 1'b0;
      p[8] = !(w[0]);
      return p;
    end
    a = (w >> 2) & 1;
    b = (w >> 1) & 1;
    c = w & 1;
    p[0] = 1'b1;
    p[1] = !a;
    p[2 + a] = !b;
    p[4 + 2*a + b] = !c;
    return p;
  endfunction

  // A grant steers every node whose one side holds only retired ways, while
  // the other holds a way in service, to that other side.
  function automatic bit [8:0] plru_steer(bit [8:0] p, bit [WAYS-1:0] retired);
    bit [WAYS-1:0] low[9];
    bit [WAYS-1:0] high[9];
    low[0] = 10'h0FF;
    high[0] = 10'h300;
    low[1] = 10'h00F;
    high[1] = 10'h0F0;
    low[2] = 10'h003;
    high[2] = 10'h00C;
    low[3] = 10'h030;
    high[3] = 10'h0C0;
    for (int j = 0; j < 4; j++) begin
      low[4 + j] = 10'd1 << (2 * j);
      high[4 + j] = 10'd1 << (2 * j + 1);
    end
    low[8] = 10'h100;
    high[8] = 10'h200;
    for (int k = 0; k < 9; k++) begin
      if ((low[k] & ~retired) == '0 && (high[k] & ~retired) != '0) p[k] = 1'b1;
      else if ((high[k] & ~retired) == '0 && (low[k] & ~retired) != '0) p[k] = 1'b0;
    end
    return p;
  endfunction

  function automatic bit [PLRU_STATES-1:0] plru_set_steer(bit [PLRU_STATES-1:0] s, bit [WAYS-1:0] retired);
    bit [PLRU_STATES-1:0] r;
    bit [8:0] v9;
    if (retired == '0) return s;
    r = '0;
    for (int v = 0; v < PLRU_STATES; v++) begin
      if (s[v]) begin
        v9 = v[8:0];
        r[plru_steer(v9, retired)] = 1'b1;
      end
    end
    return r;
  endfunction

  function automatic bit [PLRU_STATES-1:0] plru_set_touch(bit [PLRU_STATES-1:0] s, int w);
    bit [PLRU_STATES-1:0] r;
    bit [8:0] v9;
    r = '0;
    for (int v = 0; v < PLRU_STATES; v++) begin
      if (s[v]) begin
        v9 = v[8:0];
        r[plru_touch(v9, w)] = 1'b1;
      end
    end
    return r;
  endfunction

  // SEC-DED class of a flip pattern: 0 a codeword, 1 corrected, 2 uncorrectable
  // An odd pattern of three or more bits is corrected to another word, and an
  // even one with a zero syndrome reads as another clean word.
  function automatic int ecc_class(bit [63:0] m);
    int syn;
    syn = 0;
    for (int p = 1; p < 64; p++) if (m[p]) syn = syn ^ p;
    if (^m) return 1;
    if (syn != 0) return 2;
    return 0;
  endfunction

  // (64,57) encoder, used by the bench to check its own flip arithmetic
  function automatic bit [63:0] ecc_encode(bit [56:0] d);
    bit [63:0] c;
    int k;
    int syn;
    c = '0;
    k = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        c[p] = d[k];
        k++;
      end
    end
    syn = 0;
    for (int p = 1; p < 64; p++) if (c[p]) syn = syn ^ p;
    for (int b = 0; b < 6; b++) c[1 << b] = syn[b];
    c[0] = ^c[63:1];
    return c;
  endfunction

  // the entry that a lookup reads from a way whose stored word carries the flips
  function automatic entry_t ecc_read(entry_t e, bit [63:0] m);
    bit [63:0] w;
    bit [56:0] d;
    int syn;
    int k;
    w = ecc_encode(e) ^ m;
    syn = 0;
    for (int p = 1; p < 64; p++) if (w[p]) syn = syn ^ p;
    if (^w) w[syn] = !w[syn];
    k = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        d[k] = w[p];
        k++;
      end
    end
    return entry_t'(d);
  endfunction

  function automatic bit [21:0] sat16(longint v);
    if (v > 65535) return 22'd65535;
    return v[21:0];
  endfunction

  typedef class dir_scoreboard;

  // Region registers of the ingress
  class dir_regions;
    bit [21:0] base[8];
    bit [21:0] limit[8];
    bit        policy[8];
    bit        enable[8];

    function new();
      clear();
    endfunction

    function void copy_from(dir_regions o);
      base = o.base;
      limit = o.limit;
      policy = o.policy;
      enable = o.enable;
    endfunction

    function void clear();
      for (int i = 0; i < 8; i++) begin
        base[i] = '0;
        limit[i] = '0;
        policy[i] = 1'b0;
        enable[i] = 1'b0;
      end
    endfunction

    function bit lookup(bit [33:0] a);
      for (int i = 0; i < 8; i++) begin
        if (enable[i] && base[i] <= a[33:12] && a[33:12] <= limit[i]) return policy[i];
      end
      return 1'b0;
    endfunction

    function void write(bit [63:0] cfg);
      int n;
      n = int'(cfg[56:54]);
      if (cfg[59:57] == 3'd0) begin
        policy[n] = cfg[53];
        enable[n] = cfg[52];
        base[n] = cfg[51:30];
      end else if (cfg[59:57] == 3'd1) begin
        limit[n] = cfg[51:30];
      end
    endfunction
  endclass

  // One directory slice: sets, resources, recall contexts, counters
  class dir_slice_model;
    int      slice;
    set_t    sets[SETS];
    ctx_t    ctx[int];
    int      next_rid;
    int      indices_used;
    int      deferred_used;
    longint  corr_cnt;
    longint  uncorr_min;
    longint  uncorr_max;
    bit      inj_armed;
    int      inj_way;
    int      inj_bit1;
    int      inj_bit2;
    bit      inj_two;
    int      ordinal_of[longint];
    dir_scoreboard sb;

    // ways out of service, written by configuration operation 4
    bit [WAYS-1:0] retired;
    bit [WAYS-1:0] undo_retired;

    // retry reservation: one line and requester per slice
    bit        resv_valid;
    bit [33:0] resv_line;
    bit [5:0]  resv_agent;
    real       resv_expire;
    real       resv_taken;
    bit        undo_resv_valid;
    bit [33:0] undo_resv_line;
    bit [5:0]  undo_resv_agent;
    real       undo_resv_expire;
    real       undo_resv_taken;
    int        resv_events[3];
    string     resv_log[$];
    int        undo_resv_events[3];

    // forward choices of one trial: bit k of forward_pick decides the k-th
    // lookup that may have read a landed injection from the forward register
    int      forward_pick;
    int      forward_choices;
    string   forward_trace;

    // undo log for trial orders
    bit      tracking;
    set_t    undo_sets[int];
    ctx_t    undo_ctx[int];
    int      undo_next_rid;
    int      undo_indices_used;
    int      undo_deferred_used;
    longint  undo_corr;
    longint  undo_umin;
    longint  undo_umax;
    bit      undo_inj_armed;
    // ordinals taken in a trial, with the count before (-1 for none), so
    // that a rollback need not copy the whole table
    longint  undo_ordinal_keys[$];
    int      undo_ordinal_counts[$];

    function new(int s, dir_scoreboard b);
      slice = s;
      sb = b;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < SETS; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          sets[i].w[w].e = '0;
          sets[i].w[w].flip = '0;
          sets[i].w[w].rid = -1;
        end
        sets[i].plru = '0;
        sets[i].plru[0] = 1'b1;
        sets[i].grants.delete();
        sets[i].flip_landed = 1'b0;
        sets[i].landed_way = 0;
        sets[i].flip_before = '0;
      end
      ctx.delete();
      next_rid = 0;
      indices_used = 0;
      deferred_used = 0;
      corr_cnt = 0;
      uncorr_min = 0;
      uncorr_max = 0;
      inj_armed = 1'b0;
      inj_way = 0;
      inj_bit1 = 0;
      inj_bit2 = 0;
      inj_two = 1'b0;
      retired = '0;
      ordinal_of.delete();
      tracking = 1'b0;
      undo_sets.delete();
      resv_valid = 1'b0;
      resv_line = '0;
      resv_agent = '0;
      resv_expire = 0.0;
      resv_taken = T_NEVER;
      resv_events = '{0, 0, 0};
    endfunction

    function void copy_from(dir_slice_model o);
      sets = o.sets;
      ctx = o.ctx;
      next_rid = o.next_rid;
      indices_used = o.indices_used;
      deferred_used = o.deferred_used;
      corr_cnt = o.corr_cnt;
      uncorr_min = o.uncorr_min;
      uncorr_max = o.uncorr_max;
      inj_armed = o.inj_armed;
      inj_way = o.inj_way;
      inj_bit1 = o.inj_bit1;
      inj_bit2 = o.inj_bit2;
      inj_two = o.inj_two;
      retired = o.retired;
      ordinal_of = o.ordinal_of;
      resv_valid = o.resv_valid;
      resv_line = o.resv_line;
      resv_agent = o.resv_agent;
      resv_expire = o.resv_expire;
      resv_taken = o.resv_taken;
      resv_events = o.resv_events;
      tracking = 1'b0;
      undo_sets.delete();
    endfunction

    // a short digest of the state, to merge explanations that have met again
    function longint digest();
      longint h;
      h = 64'd1469598103934665603;
      for (int i = 0; i < SETS; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          h = (h ^ longint'(sets[i].w[w].e)) * 64'd1099511628211;
          h = (h ^ longint'(sets[i].w[w].flip)) * 64'd1099511628211;
        end
        for (int k = 0; k < PLRU_STATES / 64; k++) h = (h ^ longint'(sets[i].plru[64*k +: 64])) * 64'd1099511628211;
        if (sets[i].flip_landed) h = (h ^ longint'(i) ^ (longint'(sets[i].landed_way) << 8) ^ longint'(sets[i].flip_before)) * 64'd1099511628211;
      end
      foreach (ctx[rid]) begin
        h = (h ^ longint'(rid) ^ (longint'(ctx[rid].state) << 8) ^ (longint'(ctx[rid].deferred.size()) << 16)
               ^ (longint'(ctx[rid].replays.size()) << 24)) * 64'd1099511628211;
        foreach (ctx[rid].deferred[k]) h = (h ^ longint'(ctx[rid].deferred[k].req_id)) * 64'd1099511628211;
      end
      if (resv_valid) h = (h ^ longint'(resv_line) ^ (longint'(resv_agent) << 40)) * 64'd1099511628211;
      h = (h ^ longint'(indices_used) ^ (longint'(deferred_used) << 8) ^ (corr_cnt << 16) ^ (uncorr_max << 40)) * 64'd1099511628211;
      h = (h ^ longint'(retired)) * 64'd1099511628211;
      return h;
    endfunction

    function void checkpoint();
      forward_pick = 0;
      forward_choices = 0;
      forward_trace = "";
      tracking = 1'b1;
      undo_sets.delete();
      undo_ctx = ctx;
      undo_next_rid = next_rid;
      undo_indices_used = indices_used;
      undo_deferred_used = deferred_used;
      undo_corr = corr_cnt;
      undo_umin = uncorr_min;
      undo_umax = uncorr_max;
      undo_inj_armed = inj_armed;
      undo_retired = retired;
      undo_ordinal_keys.delete();
      undo_ordinal_counts.delete();
      undo_resv_valid = resv_valid;
      undo_resv_line = resv_line;
      undo_resv_agent = resv_agent;
      undo_resv_expire = resv_expire;
      undo_resv_taken = resv_taken;
      undo_resv_events = resv_events;
      resv_log.delete();
    endfunction

    function void rollback();
      foreach (undo_sets[i]) sets[i] = undo_sets[i];
      ctx = undo_ctx;
      next_rid = undo_next_rid;
      indices_used = undo_indices_used;
      deferred_used = undo_deferred_used;
      corr_cnt = undo_corr;
      uncorr_min = undo_umin;
      uncorr_max = undo_umax;
      inj_armed = undo_inj_armed;
      retired = undo_retired;
      for (int k = undo_ordinal_keys.size() - 1; k >= 0; k--) begin
        if (undo_ordinal_counts[k] < 0) ordinal_of.delete(undo_ordinal_keys[k]);
        else ordinal_of[undo_ordinal_keys[k]] = undo_ordinal_counts[k];
      end
      undo_ordinal_keys.delete();
      undo_ordinal_counts.delete();
      resv_valid = undo_resv_valid;
      resv_line = undo_resv_line;
      resv_agent = undo_resv_agent;
      resv_expire = undo_resv_expire;
      resv_taken = undo_resv_taken;
      resv_events = undo_resv_events;
      resv_log.delete();
      tracking = 1'b0;
      undo_sets.delete();
    endfunction

    function void commit();
      foreach (resv_log[i]) $display("[%0t] reservation slice %0d: %s", $time, slice, resv_log[i]);
      resv_log.delete();
      tracking = 1'b0;
      undo_sets.delete();
    endfunction

    function void put_set(int i, set_t s);
      if (tracking && !undo_sets.exists(i)) undo_sets[i] = sets[i];
      sets[i] = s;
    endfunction

    // read side of a lookup: correction and counting
    function void read_set(ref set_t s, input bit isolated, output bit [WAYS-1:0] bad, output bit unsupported);
      int c;
      bit forwarded;
      bad = '0;
      unsupported = 1'b0;

      // Right behind the landing write the row may come from the forward
      // register. A lookup that the bench isolated cannot be that one, and
      // any other takes both outcomes in turn.
      forwarded = 1'b0;
      if (s.flip_landed && !isolated) begin
        forwarded = forward_pick[forward_choices];
        forward_choices++;
        forward_trace = {forward_trace, forwarded ? "f" : "m"};
      end
      s.flip_landed = 1'b0;
      if (forwarded) begin
        s.w[s.landed_way].flip = s.flip_before;
        for (int w = 0; w < WAYS; w++) begin
          c = ecc_class(s.w[w].flip);
          if (c == 2) bad[w] = 1'b1;
          else if (s.w[w].flip != '0) unsupported = 1'b1;
        end
        bad = bad & ~retired;
        return;
      end

      // A pattern that turns the way into another entry is folded into it,
      // unless a recall context hangs on the entry.
      for (int w = 0; w < WAYS; w++) begin
        c = ecc_class(s.w[w].flip);
        if (c == 2) begin
          bad[w] = 1'b1;
          if (!retired[w]) uncorr_max++;
          if (isolated && !retired[w]) uncorr_min++;
        end else if (s.w[w].flip != '0) begin
          entry_t n;
          n = ecc_read(s.w[w].e, s.w[w].flip);
          if (n != s.w[w].e && (n.busy || s.w[w].e.busy)) unsupported = 1'b1;
          if (c == 1 && !retired[w]) corr_cnt++;
          s.w[w].e = n;
          s.w[w].flip = '0;
        end
      end

      // a retired way is still corrected and written back, but neither counted nor trusted
      bad = bad & ~retired;
    endfunction

    // write side: the armed injection lands on this row write
    function void write_set(int i, set_t s);
      s.flip_landed = 1'b0;
      if (inj_armed && inj_way >= WAYS) begin
        inj_armed = 1'b0;
      end else if (inj_armed) begin
        s.flip_landed = 1'b1;
        s.landed_way = inj_way;
        s.flip_before = s.w[inj_way].flip;
        s.w[inj_way].flip[inj_bit1] = !s.w[inj_way].flip[inj_bit1];
        if (inj_two && inj_bit2 != inj_bit1) s.w[inj_way].flip[inj_bit2] = !s.w[inj_way].flip[inj_bit2];
        inj_armed = 1'b0;
      end
      put_set(i, s);
    endfunction

    function void grant_plru(ref set_t s, input int w, input lk_op_t op);
      bit ambiguous;
      ambiguous = 1'b0;
      foreach (s.grants[g]) begin
        if (s.grants[g].stream != op.stream && op.lo < s.grants[g].hi) ambiguous = 1'b1;
      end
      if (ambiguous) s.plru = '1;
      s.plru = plru_set_touch(s.plru, w);
      s.plru = plru_set_steer(s.plru, retired);
      s.grants.push_back('{stream: op.stream, lo: op.lo, hi: op.hi});
      if (s.grants.size() > 12) void'(s.grants.pop_front());
    endfunction

    function lk_res_t new_res();
      lk_res_t r;
      r.rsp = 1'b0;
      r.rsp_data = '0;
      r.care = '1;
      r.rsp_req = -1;
      r.rsp_port = -1;
      r.cnt_chk = 1'b0;
      r.corr = 0;
      r.umin = 0;
      r.umax = 0;
      r.fate = F_NONE;
      r.rid = -1;
      r.new_rid = -1;
      r.done_rid = -1;
      r.blocked = 1'b0;
      r.bad = 1'b0;
      r.busy_kind = -1;
      r.why = "";
      return r;
    endfunction

    function void respond(ref lk_res_t r, input lk_op_t op, input bit [3:0] code, input bit [33:0] payload);
      r.rsp = 1'b1;
      r.fate = F_RSP;
      r.rsp_data = mk_rsp(code, req_tag(op.data), req_agent(op.data), payload);
      r.rsp_req = op.req_id;
      r.rsp_port = op.port;
    endfunction

    // the reservation blocks another request of its set; it lapses 4,096 cycles after it was taken
    function bit resv_blocks(lk_op_t op, bit [33:0] a);
      if (!resv_valid) return 1'b0;
      if (addr_set(a) != addr_set(resv_line)) return 1'b0;
      if (req_agent(op.data) == resv_agent && a == resv_line) return 1'b0;
      resv_events[1]++;
      if (resv_trace) resv_log.push_back($sformatf("holds back %016h kind %0d", op.data, op.kind));
      return 1'b1;
    endfunction

    // When both answers were seen, the decisions of the two lookups lie exactly
    // as far apart as the answers, so the lapse is known to the cycle. The
    // reservation holds back a decision up to 4,096 cycles after the taking one.
    function bit resv_lapsed(lk_op_t op);
      if (op.hi < T_NEVER && resv_taken < T_NEVER)
        return op.hi - resv_taken > (real'(RESV_CYCLES) + 0.5) * sb.core_period;
      return op.lo < T_NEVER && op.lo >= resv_expire;
    endfunction

    function void resv_update(lk_op_t op, bit [33:0] a, bit [5:0] agent, ref lk_res_t r);
      bit [3:0] code;
      bit [3:0] opc;
      if (!r.rsp) return;
      code = r.rsp_data[63:60];
      opc = req_op(op.data);
      if (code == RSP_RETRY) begin
        if (!resv_valid && ((opc == OP_RD_EXCL && r.rsp_data[1:0] == 2'd0) ||
                            ((opc == OP_RD_EXCL || opc == OP_RD_SHARED) && r.rsp_data[1:0] == 2'd3))) begin
          resv_valid = 1'b1;
          resv_events[0]++;
          if (resv_trace) resv_log.push_back($sformatf("taken by %016h (agent %0d line %0h) answered %016h lo %0t", op.data, agent, a, r.rsp_data, op.lo));
          resv_line = a;
          resv_agent = agent;
          resv_expire = ((op.hi < T_NEVER) ? op.hi : op.lo + 100.0 * sb.core_period) + real'(RESV_CYCLES) * sb.core_period;
          resv_taken = op.hi;
        end
      end else if (resv_valid && a == resv_line && agent == resv_agent) begin
        if (resv_trace) resv_log.push_back($sformatf("released by %016h kind %0d answered %016h", op.data, op.kind, r.rsp_data));
        resv_valid = 1'b0;
      end
    endfunction

    function lk_res_t lookup(lk_op_t op);
      bit [3:0] opc;
      lk_res_t r;
      if (resv_valid && resv_lapsed(op)) begin
        resv_valid = 1'b0;
        resv_events[2]++;
      end
      if (op.kind == LK_CPL) begin
        ctx_t cc;
        cc = ctx[op.rid];
        r = cpl_lookup(op);
        if (cc.kind == 0) resv_update(op, cc.line, cc.requester, r);
        return r;
      end
      if (op.kind == LK_REPLAY) begin
        ctx_t c;
        deferred_used--;
        r = new_res();
        r.bad = 1'b1;
        r.why = "replay out of the order of deferral";
        if (!ctx.exists(op.rid)) return r;
        c = ctx[op.rid];
        if (c.replays.size() == 0) return r;
        if (c.replays[0].req_id != op.req_id) return r;
        void'(c.replays.pop_front());
        ctx[op.rid] = c;
      end
      opc = req_op(op.data);
      if (opc == OP_CFG) return cfg_lookup(op);
      if (opc != OP_RD_SHARED && opc != OP_RD_EXCL && opc != OP_EVICT) begin
        r = new_res();
        respond(r, op, RSP_ERROR, 34'd1);
        return r;
      end
      r = line_lookup(op);
      resv_update(op, req_addr(op.data), req_agent(op.data), r);
      return r;
    endfunction

    function lk_res_t cfg_lookup(lk_op_t op);
      lk_res_t r;
      bit [2:0] cop;
      r = new_res();
      cop = op.data[59:57];
      if (cop == 3'd0 || cop == 3'd1) begin
        respond(r, op, RSP_DONE, 34'd0);
      end else if (cop == 3'd2) begin
        inj_armed = 1'b1;
        inj_way = int'(op.data[51:48]);
        inj_bit1 = int'(op.data[47:42]);
        inj_bit2 = int'(op.data[41:36]);
        inj_two = op.data[35];
        respond(r, op, RSP_DONE, 34'd0);
      end else if (cop == 3'd3) begin
        respond(r, op, RSP_DONE, 34'd0);
        r.cnt_chk = 1'b1;
        r.corr = int'(sat16(corr_cnt));
        r.umin = int'(sat16(uncorr_min));
        r.umax = int'(sat16(uncorr_max));
      end else if (cop == 3'd4) begin
        bit [33:0] payload;
        payload = '0;
        payload[11:2] = retired;
        if (op.data[56]) retired = retired | op.data[45:36];
        respond(r, op, RSP_DONE, payload);
      end else begin
        respond(r, op, RSP_ERROR, 34'd2);
      end
      return r;
    endfunction

    function lk_res_t line_lookup(lk_op_t op);
      lk_res_t r;
      set_t s;
      bit [WAYS-1:0] bad;
      bit unsupported;
      bit [3:0] opc;
      bit [33:0] a;
      bit [23:0] atag;
      bit [5:0] req;
      int si;
      int hit;
      entry_t e;
      entry_t n;
      int found;
      r = new_res();
      opc = req_op(op.data);
      a = req_addr(op.data);
      atag = addr_tag(a);
      req = req_agent(op.data);
      si = addr_set(a);
      s = sets[si];
      read_set(s, op.isolated, bad, unsupported);
      if (unsupported) begin
        r.bad = 1'b1;
        r.why = "flip pattern beyond the model";
      end

      hit = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (hit < 0 && !bad[w] && !retired[w] && s.w[w].e.tag == atag && (s.w[w].e.state != 0 || s.w[w].e.busy)) hit = w;
      end

      if (hit >= 0 && s.w[hit].e.busy) begin
        if (ctx.exists(s.w[hit].rid)) r.busy_kind = ctx[s.w[hit].rid].kind;
        if (opc == OP_RD_SHARED) begin
          if (deferred_used >= DEFER_PLACES) begin
            respond(r, op, RSP_RETRY, 34'd2);
          end else begin
            ctx_t c;
            lk_op_t d;
            deferred_used++;
            // the replay keeps the region policy that its read was accepted with
            d = op;
            d.kind = LK_REPLAY;
            d.rid = s.w[hit].rid;
            d.isolated = 1'b0;
            c = ctx[s.w[hit].rid];
            c.deferred.push_back(d);
            ctx[s.w[hit].rid] = c;
            r.fate = F_DEFER;
            r.rid = s.w[hit].rid;
          end
        end else begin
          respond(r, op, RSP_RETRY, 34'd0);
        end
        write_set(si, s);
        return r;
      end

      if (hit >= 0) begin
        e = s.w[hit].e;
        n = e;
        if (opc == OP_RD_EXCL) begin
          n = '0;
          n.tag = e.tag;
          n.state = 2'd2;
          n.count = 3'd1;
          n.sharers[5:0] = req;
          respond(r, op, RSP_GRANT_E, image(e, hit));
          r.care[33:0] = image_care(e);
          grant_plru(s, hit, op);
        end else if (opc == OP_RD_SHARED) begin
          found = 0;
          if (e.state == 2'd2) begin
            if (ptr(e, 0) != req) begin
              n.state = 2'd1;
              n.count = 3'd2;
              n = set_ptr(n, 1, req);
            end
            found = 1;
          end else if (e.coarse) begin
            n.sharers[req[5:2]] = 1'b1;
            found = 1;
          end else begin
            for (int j = 0; j < 4; j++) if (j < e.count && ptr(e, j) == req) found = 1;
            if (!found && e.count < 4) begin
              n = set_ptr(n, int'(e.count), req);
              n.count = e.count + 3'd1;
              found = 1;
            end
          end
          if (found) begin
            respond(r, op, RSP_GRANT_S, image(e, hit));
            r.care[33:0] = image_care(e);
            grant_plru(s, hit, op);
          end else if (!op.policy) begin
            // convert to a coarse vector
            n.coarse = 1'b1;
            n.sharers = '0;
            for (int j = 0; j < 4; j++) n.sharers[ptr(e, j) >> 2] = 1'b1;
            n.sharers[req >> 2] = 1'b1;
            respond(r, op, RSP_GRANT_S, image(e, hit));
            r.care[33:0] = image_care(e);
            grant_plru(s, hit, op);
          end else if (indices_used >= INDICES) begin
            respond(r, op, RSP_RETRY, 34'd1);
          end else if (a == resv_line && resv_blocks(op, a)) begin
            respond(r, op, RSP_RETRY, 34'd0);
          end else begin
            // pointer overflow in a recall region
            ctx_t c;
            int slot;
            slot = (int'(e.vslot) + 1) % 4;
            c.kind = 0;
            c.line = a;
            c.set = si;
            c.way = hit;
            c.victim = ptr(e, slot);
            c.requester = req;
            c.tag = req_tag(op.data);
            c.port = op.port;
            c.req_id = op.req_id;
            c.recipients.delete();
            c.recipients.push_back(ptr(e, slot));
            c.excl = 1'b0;
            c.state = 0;
            c.t_done = T_NEVER;
            c.ordinal = take_ordinal(gen_key(1'b0, a));
            n.busy = 1'b1;
            n.vslot = slot[1:0];
            n = set_ptr(n, slot, 6'd0);
            s.w[hit].rid = next_rid;
            ctx[next_rid] = c;
            r.fate = F_OVFL;
            r.rid = next_rid;
            r.new_rid = next_rid;
            next_rid++;
            indices_used++;
          end
        end else begin
          // EVICT
          if (e.state == 2'd2) begin
            if (ptr(e, 0) == req) n = '0;
          end else if (!e.coarse) begin
            for (int j = 0; j < 4; j++) begin
              if (j < e.count && ptr(e, j) == req) begin
                if (e.count == 1) begin
                  n = '0;
                end else begin
                  n = set_ptr(n, j, ptr(e, int'(e.count) - 1));
                  n.count = e.count - 3'd1;
                end
              end
            end
          end
          respond(r, op, RSP_DONE, image(e, hit));
          r.care[33:0] = image_care(e);
        end
        s.w[hit].e = n;
        write_set(si, s);
        return r;
      end

      // miss
      if (bad != 0) begin
        respond(r, op, RSP_ERROR, 34'd0);
        write_set(si, s);
        return r;
      end
      if (opc == OP_EVICT) begin
        respond(r, op, RSP_DONE, 34'd0);
        write_set(si, s);
        return r;
      end
      begin
        int free;
        bit any_busy_inv;
        bit all_busy;
        free = -1;
        any_busy_inv = 1'b0;
        all_busy = 1'b1;
        for (int w = 0; w < WAYS; w++) begin
          if (retired[w]) continue;
          if (free < 0 && s.w[w].e.state == 0 && !s.w[w].e.busy) free = w;
          if (s.w[w].e.state == 0 && s.w[w].e.busy) any_busy_inv = 1'b1;
          if (!s.w[w].e.busy) all_busy = 1'b0;
        end
        if (free >= 0 && resv_blocks(op, a)) begin
          respond(r, op, RSP_RETRY, 34'd3);
          write_set(si, s);
          return r;
        end
        if (free >= 0) begin
          n = '0;
          n.tag = atag;
          n.state = (opc == OP_RD_EXCL) ? 2'd2 : 2'd1;
          n.count = 3'd1;
          n.sharers[5:0] = req;
          s.w[free].e = n;
          s.w[free].rid = -1;
          respond(r, op, (opc == OP_RD_EXCL) ? RSP_GRANT_E : RSP_GRANT_S, image('0, free));
          grant_plru(s, free, op);
          write_set(si, s);
          return r;
        end
        if (any_busy_inv) begin
          respond(r, op, RSP_RETRY, 34'd3);
          write_set(si, s);
          return r;
        end
        if (all_busy) begin
          respond(r, op, RSP_RETRY, 34'd0);
          write_set(si, s);
          return r;
        end
        if (indices_used >= INDICES) begin
          respond(r, op, RSP_RETRY, 34'd1);
          write_set(si, s);
          return r;
        end
        if (resv_blocks(op, a)) begin
          respond(r, op, RSP_RETRY, 34'd3);
          write_set(si, s);
          return r;
        end
        begin
          // eviction of the pseudo-LRU victim
          bit [WAYS-1:0] cand;
          int ncand;
          int v;
          ctx_t c;
          entry_t ev;
          bit [PLRU_STATES-1:0] keep;
          cand = '0;
          for (int p = 0; p < PLRU_STATES; p++) begin
            if (s.plru[p]) begin
              v = choose_victim(s, p[8:0]);
              cand[v] = 1'b1;
            end
          end
          ncand = $countones(cand);
          v = -1;
          if (ncand == 1) begin
            for (int w = 0; w < WAYS; w++) if (cand[w]) v = w;
          end else begin
            v = sb.resolve_victim(slice, si, s, cand);
            if (v < 0) begin
              r.blocked = 1'b1;
              return r;
            end
          end
          keep = '0;
          for (int p = 0; p < PLRU_STATES; p++) if (s.plru[p] && choose_victim(s, p[8:0]) == v) keep[p] = 1'b1;
          s.plru = keep;
          ev = s.w[v].e;
          c.kind = 1;
          c.line = mk_addr(slice, si, ev.tag);
          c.set = si;
          c.way = v;
          c.victim = '0;
          c.requester = '0;
          c.tag = '0;
          c.port = -1;
          c.req_id = -1;
          c.recipients.delete();
          if (ev.coarse) begin
            for (int g = 0; g < 16; g++) begin
              if (ev.sharers[g]) begin
                for (int k = 0; k < 4; k++) c.recipients.push_back(6'(4*g + k));
              end
            end
          end else begin
            for (int j = 0; j < 4; j++) if (j < ev.count) c.recipients.push_back(ptr(ev, j));
          end
          c.excl = (ev.state == 2'd2);
          c.state = 0;
          c.t_done = T_NEVER;
          c.ordinal = take_ordinal(gen_key(1'b1, c.line));
          n = '0;
          n.tag = ev.tag;
          n.busy = 1'b1;
          s.w[v].e = n;
          s.w[v].rid = next_rid;
          ctx[next_rid] = c;
          r.new_rid = next_rid;
          next_rid++;
          indices_used++;
          respond(r, op, RSP_RETRY, 34'd3);
          write_set(si, s);
          return r;
        end
      end
    endfunction

    function int choose_victim(set_t s, bit [8:0] p);
      int v;
      v = plru_victim(p);
      if (!s.w[v].e.busy && !retired[v]) return v;
      for (int w = 0; w < WAYS; w++) if (!s.w[w].e.busy && !retired[w]) return w;
      return 0;
    endfunction

    function int take_ordinal(longint key);
      int o;
      o = ordinal_of.exists(key) ? ordinal_of[key] : 0;
      if (tracking) begin
        undo_ordinal_keys.push_back(key);
        undo_ordinal_counts.push_back(ordinal_of.exists(key) ? o : -1);
      end
      ordinal_of[key] = o + 1;
      return o;
    endfunction

    function lk_res_t cpl_lookup(lk_op_t op);
      lk_res_t r;
      set_t s;
      bit [WAYS-1:0] bad;
      bit unsupported;
      ctx_t c;
      int w;
      entry_t n;
      r = new_res();
      c = ctx[op.rid];
      s = sets[c.set];
      read_set(s, op.isolated, bad, unsupported);
      if (unsupported) begin
        r.bad = 1'b1;
        r.why = "flip pattern beyond the model";
      end
      w = -1;
      for (int k = 0; k < WAYS; k++) begin
        if (w < 0 && !bad[k] && !retired[k] && s.w[k].e.busy && s.w[k].e.tag == addr_tag(c.line)) w = k;
      end
      if (w < 0 && !bad[c.way] && !retired[c.way]) begin
        r.bad = 1'b1;
        r.why = "completion finds no busy way of its line";
      end
      if (c.kind == 0) begin
        lk_op_t rop;
        rop = op;
        rop.data = mk_req(OP_RD_SHARED, c.line, c.requester, c.tag);
        rop.req_id = c.req_id;
        rop.port = c.port;
        if (w >= 0) begin
          n = s.w[w].e;
          n = set_ptr(n, int'(n.vslot), c.requester);
          n.busy = 1'b0;
          s.w[w].e = n;
          s.w[w].rid = -1;
          respond(r, rop, RSP_GRANT_R, image(n, w));
          grant_plru(s, w, op);
        end else begin
          respond(r, rop, RSP_ERROR, 34'd3);
        end
      end else begin
        if (w >= 0) begin
          s.w[w].e = '0;
          s.w[w].rid = -1;
        end
        r.fate = F_NONE;
      end
      indices_used--;
      c.state = 1;
      if (c.deferred.size() > 0) begin
        c.replays = c.deferred;
        c.deferred.delete();
        r.done_rid = op.rid;
      end
      ctx[op.rid] = c;
      r.rid = op.rid;
      write_set(c.set, s);
      return r;
    endfunction
  endclass

  // Request as the bench sent it
  typedef struct {
    int        id;
    int        port;
    bit [63:0] data;
    int        slice;
    int        set;
    bit        policy;
    real       t_acc;
    int        chain;
    bit        isolated;
    int        state;
    bit        imm;
    bit [63:0] exp;
    bit [63:0] care;
    bit        cnt_chk;
    int        corr;
    int        umin;
    int        umax;
    int        rid;
  } req_t;

  typedef struct {
    lk_op_t  op;
    lk_res_t res;
  } step_t;

  // Scoreboard: orders lookups from the responses and recall messages that it sees
  class dir_scoreboard;
    dir_slice_model m[SLICES];
    dir_regions     regions;
    req_t           reqs[int];
    int             tag_to_id[int];
    int             fifo[SLICES][PORTS][$];
    int             pend_imm[SLICES][PORTS][$];
    int             next_id;

    gen_t           gens[int];
    int             next_gen;
    int             cur_gen[128];
    int             gens_by_key[longint][$];
    int             link_resets;
    real            last_link_up;

    int             errors;
    int             shown;
    int             inflight;
    int             inflight_slice[SLICES];
    int             owing_slice[SLICES];
    int             inflight_max;
    int             completions;
    int             responses;
    int             trials_extra;
    int             overflows;
    int             evictions;
    int             recall_retries;
    int             replays;
    bit             verbose;
    real            core_period;
    string          msgs[$];

    function new();
      regions = new();
      for (int s = 0; s < SLICES; s++) m[s] = new(s, this);
      errors = 0;
      shown = 0;
      verbose = 1'b0;
      inflight_max = 0;
      completions = 0;
      responses = 0;
      trials_extra = 0;
      overflows = 0;
      evictions = 0;
      recall_retries = 0;
      replays = 0;
      core_period = 1.111;
      link_resets = 0;
      last_link_up = -1.0e9;
      next_id = 1;
      next_gen = 0;
      core_reset();
    endfunction

    // messages wait until it is clear that no other explanation survives
    function void fail(string s);
      errors++;
      msgs.push_back($sformatf("[%0t] BENCH MISMATCH: %s", $time, s));
    endfunction

    function dir_scoreboard clone();
      dir_scoreboard c;
      c = new();
      for (int s = 0; s < SLICES; s++) c.m[s].copy_from(m[s]);
      c.regions.copy_from(regions);
      c.reqs = reqs;
      c.tag_to_id = tag_to_id;
      c.fifo = fifo;
      c.pend_imm = pend_imm;
      c.next_id = next_id;
      c.gens = gens;
      c.next_gen = next_gen;
      c.cur_gen = cur_gen;
      c.gens_by_key = gens_by_key;
      c.link_resets = link_resets;
      c.last_link_up = last_link_up;
      c.errors = errors;
      c.shown = shown;
      c.inflight = inflight;
      c.inflight_slice = inflight_slice;
      c.owing_slice = owing_slice;
      c.inflight_max = inflight_max;
      c.completions = completions;
      c.responses = responses;
      c.trials_extra = trials_extra;
      c.overflows = overflows;
      c.evictions = evictions;
      c.recall_retries = recall_retries;
      c.replays = replays;
      c.verbose = verbose;
      c.core_period = core_period;
      c.msgs.delete();
      return c;
    endfunction

    function longint digest();
      longint h;
      h = 64'd7;
      for (int s = 0; s < SLICES; s++) h = (h ^ m[s].digest()) * 64'd1099511628211;
      foreach (reqs[i]) h = (h ^ longint'(i) ^ (longint'(reqs[i].state) << 32) ^ (longint'(reqs[i].rid) << 40)) * 64'd1099511628211;
      foreach (gens[g]) h = (h ^ longint'(g) ^ (longint'(gens[g].ctx_rid) << 20) ^ (longint'(gens[g].model_done) << 50)) * 64'd1099511628211;
      return h;
    endfunction

    function void note(string s);
      if (verbose) $display("[%0t] note: %s", $time, s);
    endfunction

    // core reset clears the directory, the engine and the link side
    function void core_reset();
      for (int s = 0; s < SLICES; s++) begin
        m[s].reset();
        for (int p = 0; p < PORTS; p++) begin
          fifo[s][p].delete();
          pend_imm[s][p].delete();
        end
        inflight_slice[s] = 0;
        owing_slice[s] = 0;
      end
      foreach (reqs[i]) if (reqs[i].state != RQ_DONE) reqs[i].state = RQ_LOST;
      reqs.delete();
      tag_to_id.delete();
      regions.clear();
      gens.delete();
      gens_by_key.delete();
      for (int i = 0; i < 128; i++) cur_gen[i] = -1;
      inflight = 0;
    endfunction

    function void link_reset();
      link_resets++;
    endfunction

    function void link_up(real t);
      last_link_up = t;
    endfunction

    // a request taken by a port
    function int accept(int port, bit [63:0] data, real t, int chain, bit isolated);
      req_t q;
      int id;
      id = next_id;
      next_id++;
      q.id = id;
      q.port = port;
      q.data = data;
      q.slice = addr_slice(req_addr(data));
      q.set = addr_set(req_addr(data));
      q.policy = regions.lookup(req_addr(data));
      q.t_acc = t;
      q.chain = chain;
      q.isolated = isolated;
      q.state = RQ_NEW;
      q.imm = 1'b0;
      q.exp = '0;
      q.care = '1;
      q.cnt_chk = 1'b0;
      q.corr = 0;
      q.umin = 0;
      q.umax = 0;
      q.rid = -1;
      if (tag_to_id.exists(int'(req_tag(data)))) begin
        int old;
        old = tag_to_id[int'(req_tag(data))];
        if (reqs.exists(old)) begin
          if (reqs[old].state != RQ_DONE) fail($sformatf("bench reused live tag %0h", req_tag(data)));
        end
      end
      tag_to_id[int'(req_tag(data))] = id;
      reqs[id] = q;
      fifo[q.slice][port].push_back(id);
      return id;
    endfunction

    // region writes apply from the cycle after the packet's acceptance
    function void apply_cfg(bit [63:0] data);
      if (req_op(data) == OP_CFG) regions.write(data);
    endfunction

    function lk_op_t port_op(int id);
      lk_op_t op;
      op.kind = LK_PORT;
      op.req_id = id;
      op.data = reqs[id].data;
      op.port = reqs[id].port;
      op.policy = reqs[id].policy;
      op.rid = -1;
      op.isolated = reqs[id].isolated;
      op.stream = reqs[id].port;
      op.lo = reqs[id].t_acc;
      op.hi = T_NEVER;
      return op;
    endfunction

    function lk_op_t cpl_op(int s, int rid, real lo);
      lk_op_t op;
      op.kind = LK_CPL;
      op.req_id = m[s].ctx[rid].req_id;
      op.data = '0;
      op.port = m[s].ctx[rid].port;
      op.policy = 1'b0;
      op.rid = rid;
      op.isolated = 1'b0;
      op.stream = 4;
      op.lo = lo;
      op.hi = T_NEVER;
      return op;
    endfunction

    // the generation that carries the recall of a context, or -1
    function int gen_of_ctx(int s, int rid);
      longint key;
      int o;
      key = gen_key(m[s].ctx[rid].kind[0], m[s].ctx[rid].line);
      o = m[s].ctx[rid].ordinal;
      if (!gens_by_key.exists(key)) return -1;
      if (gens_by_key[key].size() <= o) return -1;
      return gens_by_key[key][o];
    endfunction

    function real ctx_ready_time(int s, int rid);
      int g;
      g = gen_of_ctx(s, rid);
      if (g < 0) return T_NEVER;
      if (gens[g].owed != 0) return T_NEVER;
      return gens[g].ready_time;
    endfunction

    // engine lookups that may already have happened, in a plausible order
    function void engine_ready(int s, real t, int skip_rid, ref lk_op_t e[$]);
      int rids[$];
      real rts[$];
      e.delete();
      foreach (m[s].ctx[rid]) begin
        if (rid == skip_rid) continue;
        if (m[s].ctx[rid].state == 1 && m[s].ctx[rid].replays.size() > 0) begin
          for (int k = 0; k < m[s].ctx[rid].replays.size(); k++) begin
            lk_op_t op;
            op = m[s].ctx[rid].replays[k];
            op.stream = 4;
            op.lo = m[s].ctx[rid].t_done;
            op.hi = T_NEVER;
            e.push_back(op);
          end
        end
      end
      foreach (m[s].ctx[rid]) begin
        real rt;
        if (rid == skip_rid) continue;
        if (m[s].ctx[rid].state != 0) continue;
        rt = ctx_ready_time(s, rid);
        if (rt < t) begin
          int pos;
          pos = rts.size();
          for (int k = 0; k < rts.size(); k++) begin
            if (rt < rts[k]) begin
              pos = k;
              break;
            end
          end
          rts.insert(pos, rt);
          rids.insert(pos, rid);
        end
      end
      foreach (rids[k]) e.push_back(cpl_op(s, rids[k], rts[k]));
      while (e.size() > 6) void'(e.pop_back());
    endfunction

    // apply one lookup inside a trial
    function bit trial_step(int s, lk_op_t op, ref step_t steps[$], output bit blocked);
      lk_res_t r;
      step_t st;
      blocked = 1'b0;
      r = m[s].lookup(op);
      if (r.blocked) begin
        blocked = 1'b1;
        return 1'b0;
      end
      st.op = op;
      st.res = r;
      steps.push_back(st);
      return 1'b1;
    endfunction

    // fate of request x after the steps so far: its last step
    function int last_step_of(int x, ref step_t steps[$]);
      int k;
      k = -1;
      foreach (steps[i]) begin
        if (steps[i].op.kind != LK_CPL && steps[i].op.req_id == x) k = i;
        if (steps[i].op.kind == LK_CPL && steps[i].res.rsp_req == x) k = i;
      end
      return k;
    endfunction

    function bit rsp_equal(bit [63:0] exp, bit [63:0] care, bit cnt_chk, int corr, int umin, int umax, bit [63:0] obs);
      if (cnt_chk) begin
        int oc;
        int ou;
        if (obs[63:34] !== exp[63:34]) return 1'b0;
        if (obs[1:0] !== 2'b00) return 1'b0;
        oc = int'(obs[33:18]);
        ou = int'(obs[17:2]);
        return (oc == corr) && (ou >= umin) && (ou <= umax);
      end
      return ((obs ^ exp) & care) == 64'd0;
    endfunction

    // try to explain one observed response; 0 matched, 1 no order explains it, 2 blocked
    function int try_response(int x, bit [63:0] obs, real t, input int pick, output string expl, output int nmatch);
      int s;
      lk_op_t e[$];
      int units[$][$];
      int combos[$][$];
      int preds[$];
      int succs[$];
      int result;
      string sigs[$];
      int ke_order[$];
      real base_t;
      int ke_pref;
      s = reqs[x].slice;
      expl = "";
      result = 1;
      nmatch = 0;
      sigs.delete();

      // earlier requests of the same port and slice
      preds.delete();
      if (reqs[x].state == RQ_NEW) begin
        for (int k = 0; k < fifo[s][reqs[x].port].size(); k++) begin
          if (fifo[s][reqs[x].port][k] == x) break;
          preds.push_back(fifo[s][reqs[x].port][k]);
        end
      end

      // Later requests of the port for the same set may be looked up while
      // this one waits on its recall, and are then deferred behind it.
      succs.delete();
      begin
        bit after;
        after = (reqs[x].state != RQ_NEW);
        for (int k = 0; k < fifo[s][reqs[x].port].size() && succs.size() < 2; k++) begin
          int id;
          id = fifo[s][reqs[x].port][k];
          if (id == x) begin
            after = 1'b1;
          end else if (after) begin
            if (reqs[id].t_acc >= t) break;
            if (reqs[id].set == reqs[x].set) succs.push_back(id);
          end
        end
      end

      // same-set candidates first; other sets only matter through shared indices and places
      for (int tier = 0; tier < 2; tier++) begin
        engine_ready(s, t, (reqs[x].state == RQ_DEFERRED || reqs[x].state == RQ_OVFL) ? reqs[x].rid : -1, e);
        if (tier == 0) begin
          lk_op_t keep[$];
          keep.delete();
          foreach (e[k]) begin
            int es;
            es = (e[k].kind == LK_CPL) ? m[s].ctx[e[k].rid].set : addr_set(req_addr(e[k].data));
            if (es == reqs[x].set) keep.push_back(e[k]);
          end
          e = keep;
        end

        // the slice takes completions and replays ahead of requests that arrive well after them
        base_t = (preds.size() > 0) ? reqs[preds[0]].t_acc : (reqs[x].state == RQ_NEW) ? reqs[x].t_acc : t;
        ke_pref = 0;
        while (ke_pref < e.size() && e[ke_pref].lo + ((e[ke_pref].kind == LK_CPL) ? 20.0 : 10.0) * core_period < base_t) ke_pref++;
        ke_order.delete();
        for (int k = ke_pref; k >= 0; k--) ke_order.push_back(k);
        for (int k = ke_pref + 1; k <= e.size(); k++) ke_order.push_back(k);
        // engine lookups may also fall between the port's earlier requests and this one
        if (preds.size() > 0) for (int k = 1; k <= e.size(); k++) ke_order.push_back(1000 + k);

        // requests of other streams: up to one that meets the same set, else the head, which may take a shared resource
        units.delete();
        for (int q = 0; q < PORTS; q++) begin
          int u[$];
          bit hit;
          if (q == reqs[x].port && reqs[x].state == RQ_NEW) continue;
          u.delete();
          hit = 1'b0;
          for (int k = 0; k < fifo[s][q].size(); k++) begin
            int id;
            id = fifo[s][q][k];
            if (k >= 4 || reqs[id].t_acc >= t) break;
            u.push_back(id);
            if (reqs[id].set == reqs[x].set) begin
              hit = 1'b1;
              break;
            end
          end
          if (!hit) begin
            while (u.size() > 1) void'(u.pop_back());
          end
          if (u.size() > 0 && (hit || tier == 1)) units.push_back(u);
        end
        combos.delete();
        begin
          int none[$];
          none.delete();
          combos.push_back(none);
        end
        foreach (units[a]) begin
          int c1[$];
          c1.delete();
          c1.push_back(a);
          combos.push_back(c1);
        end
        foreach (units[a]) begin
          foreach (units[b]) begin
            if (a != b) begin
              int c2[$];
              c2.delete();
              c2.push_back(a);
              c2.push_back(b);
              combos.push_back(c2);
            end
          end
        end
        if (units.size() == 3) begin
          int perm[6][3] = '{'{0,1,2}, '{0,2,1}, '{1,0,2}, '{1,2,0}, '{2,0,1}, '{2,1,0}};
          for (int pi = 0; pi < 6; pi++) begin
            int c3[$];
            c3.delete();
            for (int k = 0; k < 3; k++) c3.push_back(perm[pi][k]);
            combos.push_back(c3);
          end
        end

        for (int pass = 0; pass < ((tier == 1) ? 2 : 1); pass++)
        foreach (combos[ci]) begin
          foreach (ke_order[ko]) begin
            int forward_variants;
            forward_variants = 1;
            for (int sv = 0; sv < ((succs.size() > 0) ? 2 : 1); sv++)
            for (int fv = 0; fv < forward_variants; fv++) begin
              step_t steps[$];
              bit blocked;
              bit ok;
              int last;
              int ke;
              bit late;
              string why;
              ke = ke_order[ko] % 1000;
              late = ke_order[ko] >= 1000;
              if (pass == 1 && (ci != 0 || ko != 0 || fv != 0 || sv != 0)) continue;
              if (pass == 1 && pick < 0) continue;
              steps.delete();
              ok = 1'b1;
              blocked = 1'b0;
              why = "";
              m[s].checkpoint();
              m[s].forward_pick = fv;

              if (!late) for (int k = 0; k < ke && ok; k++) ok = trial_step(s, e[k], steps, blocked);
              for (int ui = 0; ui < combos[ci].size(); ui++) begin
                for (int k = 0; k < units[combos[ci][ui]].size(); k++) begin
                  if (ok) ok = trial_step(s, port_op(units[combos[ci][ui]][k]), steps, blocked);
                end
              end
              foreach (preds[k]) if (ok) ok = trial_step(s, port_op(preds[k]), steps, blocked);
              if (late) for (int k = 0; k < ke && ok; k++) ok = trial_step(s, e[k], steps, blocked);
              if (ok && reqs[x].state == RQ_NEW) begin
                lk_op_t xo;
                xo = port_op(x);
                xo.hi = t;
                ok = trial_step(s, xo, steps, blocked);
              end

              // follow the request through its recall until it is answered
              for (int depth = 0; depth < 4 && ok; depth++) begin
                int fate;
                int rid;
                last = last_step_of(x, steps);
                if (last >= 0) begin
                  fate = steps[last].res.fate;
                  rid = steps[last].res.rid;
                end else begin
                  fate = (reqs[x].state == RQ_DEFERRED) ? F_DEFER : (reqs[x].state == RQ_OVFL) ? F_OVFL : F_RSP;
                  rid = reqs[x].rid;
                end
                if (fate == F_RSP) break;
                if (rid < 0 || !m[s].ctx.exists(rid)) begin
                  ok = 1'b0;
                  why = "request waits on an unknown recall";
                  break;
                end
                if (m[s].ctx[rid].state == 0) begin
                  real rt;
                  lk_op_t co;
                  rt = ctx_ready_time(s, rid);
                  if (rt >= t) begin
                    ok = 1'b0;
                    why = $sformatf("answer arrived before every acknowledgment of its recall (line %0h)", m[s].ctx[rid].line);
                    break;
                  end
                  if (sv == 1 && fate == F_OVFL) begin
                    foreach (succs[k]) begin
                      if (ok) ok = trial_step(s, port_op(succs[k]), steps, blocked);
                      if (ok && steps[steps.size() - 1].res.rsp) begin
                        ok = 1'b0;
                        why = "a later request of the port would have been answered first";
                      end
                    end
                    if (!ok) break;
                  end
                  co = cpl_op(s, rid, rt);
                  if (fate == F_OVFL) co.hi = t;
                  ok = trial_step(s, co, steps, blocked);
                  if (!ok) break;
                  if (fate == F_OVFL) break;
                end
                if (fate == F_DEFER) begin
                  // replays in order of deferral up to this request
                  bit reached;
                  reached = 1'b0;
                  while (ok && !reached && m[s].ctx[rid].replays.size() > 0) begin
                    lk_op_t ro;
                    ro = m[s].ctx[rid].replays[0];
                    ro.stream = 4;
                    ro.lo = m[s].ctx[rid].t_done;
                    ro.hi = (ro.req_id == x) ? t : T_NEVER;
                    if (ro.req_id == x) reached = 1'b1;
                    ok = trial_step(s, ro, steps, blocked);
                  end
                  if (ok && !reached) begin
                    ok = 1'b0;
                    why = "deferred read not found among the replays";
                  end
                end
              end

              // the first variant finds how many forward choices the order meets
              if (fv == 0 && m[s].forward_choices > 0) forward_variants = 1 << ((m[s].forward_choices > 3) ? 3 : m[s].forward_choices);

              if (ok) begin
                last = last_step_of(x, steps);
                if (last < 0 || !steps[last].res.rsp) begin
                  ok = 1'b0;
                  if (why == "") why = "the model gives this request no answer yet";
                end else begin
                  lk_res_t r;
                  r = steps[last].res;
                  if (!rsp_equal(r.rsp_data, r.care, r.cnt_chk, r.corr, r.umin, r.umax, obs)) begin
                    ok = 1'b0;
                    why = $sformatf("expected %016h%s", r.rsp_data,
                                    r.cnt_chk ? $sformatf(" (corrected %0d, uncorrectable %0d..%0d)", r.corr, r.umin, r.umax) : "");
                  end else if (steps[last].op.kind == LK_PORT && steps[last].op.req_id == x) begin
                    // an answer from the first lookup: earlier ones of the port had none
                    foreach (steps[i]) begin
                      if (steps[i].op.kind == LK_PORT && steps[i].res.rsp && steps[i].res.rsp_req != x) begin
                        foreach (preds[k]) if (preds[k] == steps[i].op.req_id) ok = 1'b0;
                      end
                    end
                    if (!ok) why = "an earlier request of the port would have been answered first";
                  end
                end
              end
              foreach (steps[i]) if (steps[i].res.bad) begin
                ok = 1'b0;
                why = steps[i].res.why;
              end

              if (blocked) begin
                m[s].rollback();
                return 2;
              end
              if (ok) begin
                // orders that give every lookup the same outcome count once
                string sig;
                string parts[$];
                bit seen;
                parts.delete();
                foreach (steps[i]) parts.push_back($sformatf("%0d:%0d:%0d:%0d:%016h;", steps[i].op.kind, steps[i].op.req_id, steps[i].op.rid, steps[i].res.fate, steps[i].res.rsp_data));
                parts.sort();
                sig = m[s].forward_trace;
                foreach (parts[i]) sig = {sig, parts[i]};
                seen = 1'b0;
                foreach (sigs[k]) if (sigs[k] == sig) seen = 1'b1;
                if (!seen) begin
                  sigs.push_back(sig);
                  if (pick == nmatch) begin
                    if (ci != 0 || ke != 0) trials_extra++;
                    commit_steps(s, x, t, steps);
                    m[s].commit();
                    nmatch++;
                    return 0;
                  end
                  nmatch++;
                end
                m[s].rollback();
                if (nmatch >= 4) return 0;
                continue;
              end
              // no order explains it: keep the first order so that later checks go on
              if (pass == 1) begin
                commit_steps(s, x, t, steps);
                m[s].commit();
                if (reqs[x].state != RQ_DONE) reqs[x].state = RQ_DONE;
                return 1;
              end
              m[s].rollback();
              if (expl == "") begin
                expl = why;
                foreach (steps[i]) begin
                  expl = {expl, $sformatf(" [%s %05h fate %0d recall %0d%s]",
                                          steps[i].op.kind == LK_CPL ? "completion" : steps[i].op.kind == LK_REPLAY ? "replay" : "lookup",
                                          steps[i].op.kind == LK_CPL ? m[s].undo_ctx.exists(steps[i].op.rid) ? int'(m[s].undo_ctx[steps[i].op.rid].tag) : -1 : int'(req_tag(steps[i].op.data)),
                                          steps[i].res.fate, steps[i].res.fate == F_RSP ? steps[i].res.new_rid : steps[i].res.rid,
                                          steps[i].res.rsp ? $sformatf(" answer %016h", steps[i].res.rsp_data) : "")};
                end
              end
            end
          end
        end
        if (nmatch > 0) return 0;
      end
      if (nmatch > 0) return 0;
      return result;
    endfunction

    function void commit_steps(int s, int x, real t, ref step_t steps[$]);
      foreach (steps[i]) begin
        lk_op_t op;
        lk_res_t r;
        int y;
        op = steps[i].op;
        r = steps[i].res;
        if (op.kind == LK_PORT) begin
          y = op.req_id;
          for (int k = 0; k < fifo[s][reqs[y].port].size(); k++) begin
            if (fifo[s][reqs[y].port][k] == y) begin
              fifo[s][reqs[y].port].delete(k);
              break;
            end
          end
        end
        if (op.kind == LK_CPL) begin
          int g;
          g = gen_of_ctx(s, op.rid);
          if (g >= 0) begin
            gens[g].model_done = 1'b1;
            inflight--;
            inflight_slice[s]--;
          end
          begin
            ctx_t c;
            c = m[s].ctx[op.rid];
            c.t_done = t;
            m[s].ctx[op.rid] = c;
          end
          completions++;
        end

        // coverage counts of the lookups that the checked order went through
        if (op.kind == LK_REPLAY) replays++;
        if (r.new_rid >= 0) begin
          if (r.fate == F_OVFL) overflows++;
          else evictions++;
        end
        if (r.fate == F_RSP && r.rsp_data[63:60] == RSP_RETRY && r.busy_kind == 0 && req_op(op.data) != OP_EVICT) recall_retries++;

        if (r.new_rid >= 0) match_new_ctx(s, r.new_rid);
        if (r.fate == F_RSP) begin
          y = r.rsp_req;
          if (y >= 0 && reqs.exists(y)) begin
            if (y == x) begin
              reqs[y].state = RQ_DONE;
            end else begin
              reqs[y].state = RQ_APPLIED;
              reqs[y].exp = r.rsp_data;
              reqs[y].care = r.care;
              reqs[y].cnt_chk = r.cnt_chk;
              reqs[y].corr = r.corr;
              reqs[y].umin = r.umin;
              reqs[y].umax = r.umax;
              reqs[y].imm = (op.kind == LK_PORT);
              if (op.kind == LK_PORT) pend_imm[s][reqs[y].port].push_back(y);
            end
          end
        end else if (r.fate == F_DEFER || r.fate == F_OVFL) begin
          y = op.req_id;
          if (y >= 0 && reqs.exists(y)) begin
            reqs[y].state = (r.fate == F_DEFER) ? RQ_DEFERRED : RQ_OVFL;
            reqs[y].rid = r.rid;
          end
        end
      end
    endfunction

    // a response seen at a port
    // pick < 0 counts the explanations and changes nothing
    function int observe_rsp(int port, bit [63:0] obs, real t, int pick, output int nmatch);
      int id;
      int x;
      int r;
      string expl;
      nmatch = 1;
      if (!tag_to_id.exists(int'(obs[59:40]))) begin
        fail($sformatf("response %016h at port %0d carries a tag that no live request has", obs, port));
        return 0;
      end
      x = tag_to_id[int'(obs[59:40])];
      if (pick < 0) begin
        if (!reqs.exists(x)) return 0;
        if (reqs[x].state == RQ_DONE || reqs[x].state == RQ_APPLIED) return 0;
        r = try_response(x, obs, t, -1, expl, nmatch);
        return (r == 2) ? 2 : 0;
      end
      if (!reqs.exists(x)) begin
        fail($sformatf("response %016h at port %0d for a request already answered or lost in a reset", obs, port));
        return 0;
      end
      if (reqs[x].port != port) fail($sformatf("response %016h at port %0d, request came in at port %0d", obs, port, reqs[x].port));
      if (reqs[x].state == RQ_DONE) begin
        fail($sformatf("second response %016h for tag %0h", obs, obs[59:40]));
        return 0;
      end
      responses++;
      if (reqs[x].state == RQ_APPLIED) begin
        if (!rsp_equal(reqs[x].exp, reqs[x].care, reqs[x].cnt_chk, reqs[x].corr, reqs[x].umin, reqs[x].umax, obs))
          fail($sformatf("port %0d request %016h: response %016h, expected %016h", port, reqs[x].data, obs, reqs[x].exp));
        if (reqs[x].imm) check_port_order(x);
        reqs[x].state = RQ_DONE;
        return 0;
      end
      r = try_response(x, obs, t, pick, expl, nmatch);
      if (r == 2) begin
        responses--;
        return 2;
      end
      if (r == 1) begin
        fail($sformatf("port %0d request %016h (slice %0d set %0d): response %016h explained by no order: %s",
                       port, reqs[x].data, reqs[x].slice, reqs[x].set, obs, expl));
        reqs[x].state = RQ_DONE;
      end
      return 0;
    endfunction

    function void check_port_order(int x);
      int s;
      int p;
      s = reqs[x].slice;
      p = reqs[x].port;
      for (int k = 0; k < pend_imm[s][p].size(); k++) begin
        int y;
        y = pend_imm[s][p][k];
        if (y != x && reqs.exists(y)) begin
          if (reqs[y].state == RQ_APPLIED && reqs[y].t_acc < reqs[x].t_acc)
            fail($sformatf("port %0d: response for %016h overtook the one for %016h of the same slice", p, reqs[x].data, reqs[y].data));
        end
      end
      for (int k = pend_imm[s][p].size() - 1; k >= 0; k--) begin
        int y;
        y = pend_imm[s][p][k];
        if (y == x || !reqs.exists(y)) begin
          pend_imm[s][p].delete(k);
        end else if (reqs[y].state == RQ_DONE) begin
          pend_imm[s][p].delete(k);
        end
      end
    endfunction

    // completions of evictions that nobody answers, once they must have happened
    function void force_engine(real t, real age);
      for (int s = 0; s < SLICES; s++) begin
        bit again;
        again = 1'b1;
        while (again) begin
          again = 1'b0;
          foreach (m[s].ctx[rid]) begin
            real rt;
            if (m[s].ctx[rid].state != 0 || m[s].ctx[rid].kind != 1) continue;
            rt = ctx_ready_time(s, rid);
            if (rt + age < t) begin
              step_t steps[$];
              bit blocked;
              steps.delete();
              m[s].checkpoint();
              void'(trial_step(s, cpl_op(s, rid, rt), steps, blocked));
              if (steps.size() == 1 && steps[0].res.bad) fail(steps[0].res.why);
              commit_steps(s, -1, t, steps);
              m[s].commit();
              again = 1'b1;
              break;
            end
          end
        end
      end
    endfunction

    // victim of an eviction that the tree bits leave open: the recall message tells
    function int resolve_victim(int s, int si, set_t st, bit [WAYS-1:0] cand);
      foreach (gens[g]) begin
        if (gens[g].slice != s || gens[g].kind != 1'b1 || gens[g].ctx_rid >= 0) continue;
        if (addr_set(gens[g].line) != si) continue;
        for (int w = 0; w < WAYS; w++) begin
          if (cand[w] && st.w[w].e.tag == addr_tag(gens[g].line)) return w;
        end
      end
      return -1;
    endfunction

    // link side
    function void match_new_ctx(int s, int rid);
      int g;
      g = gen_of_ctx(s, rid);
      if (g >= 0) bind_gen(g, s, rid);
    endfunction

    function void bind_gen(int g, int s, int rid);
      gens[g].ctx_rid = rid;
      for (int k = 0; k < gens[g].msgs.size(); k++) check_msg(g, gens[g].msgs[k]);
    endfunction

    function void check_msg(int g, msg_t mm);
      int s;
      int rid;
      s = gens[g].slice;
      rid = gens[g].ctx_rid;
      if (rid < 0 || !m[s].ctx.exists(rid)) return;
      if (mm.n != m[s].ctx[rid].recipients.size())
        fail($sformatf("recall of line %0h: %0d recipients, expected %0d", mm.line, mm.n, m[s].ctx[rid].recipients.size()));
      else if (mm.k < mm.n && mm.target != m[s].ctx[rid].recipients[mm.k])
        fail($sformatf("recall of line %0h message %0d goes to agent %0d, expected %0d", mm.line, mm.k, mm.target, m[s].ctx[rid].recipients[mm.k]));
      if (mm.excl != m[s].ctx[rid].excl)
        fail($sformatf("recall of line %0h: exclusive bit %0d, expected %0d", mm.line, mm.excl, m[s].ctx[rid].excl));
    endfunction

    function void observe_msg(bit [63:0] d, real t);
      msg_t mm;
      int g;
      bit fresh;
      mm.line = d[63:30];
      mm.target = d[29:24];
      mm.gidx = int'(d[23:17]);
      mm.epoch = d[16];
      mm.kind = d[15];
      mm.resent = d[14];
      mm.excl = d[13];
      mm.n = int'(d[12:6]);
      mm.k = int'(d[5:0]);
      mm.t = t;
      if (d[23:22] != d[31:30]) fail($sformatf("recall message %016h: index slice %0d, line slice %0d", d, d[23:22], d[31:30]));
      if (mm.n < 1 || mm.n > 64 || mm.k >= mm.n) fail($sformatf("recall message %016h: number %0d of %0d", d, mm.k, mm.n));
      if (mm.kind == 1'b0 && mm.excl) fail($sformatf("overflow recall %016h with the exclusive bit", d));
      g = cur_gen[mm.gidx];
      fresh = 1'b0;
      if (g < 0) begin
        fresh = 1'b1;
      end else if (gens[g].line != mm.line || gens[g].kind != mm.kind) begin
        fresh = 1'b1;
      end else if (!mm.resent && mm.k == 0 && gens[g].owed == 0 && gens[g].round_k == gens[g].n) begin
        fresh = 1'b1;
      end else if (mm.k == 0 && gens[g].model_done) begin
        fresh = 1'b1;
      end
      if (fresh) begin
        gen_t ng;
        longint key;
        if (g >= 0) begin
          if (gens[g].owed != 0 && !gens[g].model_done)
            fail($sformatf("recall index %0d reused for line %0h while line %0h still owes %0d acknowledgments",
                           mm.gidx, mm.line, gens[g].line, gens[g].owed));
        end
        if (mm.k != 0) fail($sformatf("first recall message seen for line %0h is number %0d", mm.line, mm.k));
        if (mm.resent && (t - last_link_up) > 3000.0)
          fail($sformatf("new recall of line %0h marked as sent again", mm.line));
        key = gen_key(mm.kind, mm.line);
        ng.slice = addr_slice(mm.line);
        ng.gidx = mm.gidx;
        ng.line = mm.line;
        ng.kind = mm.kind;
        ng.key = key;
        ng.ordinal = gens_by_key.exists(key) ? gens_by_key[key].size() : 0;
        ng.ctx_rid = -1;
        ng.epoch = mm.epoch;
        ng.n = mm.n;
        ng.round_k = 1;
        ng.rounds = 1;
        ng.resets_at_round = link_resets;
        ng.owed = mm.n;
        ng.ready_time = T_NEVER;
        ng.model_done = 1'b0;
        ng.msgs.delete();
        ng.msgs.push_back(mm);
        g = next_gen;
        next_gen++;
        gens[g] = ng;
        gens_by_key[key].push_back(g);
        cur_gen[mm.gidx] = g;
        inflight++;
        inflight_slice[ng.slice]++;
        owing_slice[ng.slice]++;
        if (inflight > inflight_max) inflight_max = inflight;
        if (owing_slice[ng.slice] > INDICES) fail($sformatf("slice %0d has %0d recalls waiting for acknowledgments", ng.slice, owing_slice[ng.slice]));
        // a context already in the model
        begin
          int s;
          s = ng.slice;
          foreach (m[s].ctx[rid]) begin
            if (m[s].ctx[rid].line == mm.line && m[s].ctx[rid].kind == int'(mm.kind) && m[s].ctx[rid].ordinal == ng.ordinal) begin
              bind_gen(g, s, rid);
              return;
            end
          end
        end
        return;
      end
      if (gens[g].model_done) fail($sformatf("recall message %016h for a recall already completed", d));
      if (mm.k == 0 && mm.resent && link_resets > gens[g].resets_at_round) begin
        // sent again after a link reset
        if (link_resets == gens[g].resets_at_round + 1 && mm.epoch == gens[g].epoch)
          fail($sformatf("recall of line %0h sent again with the epoch not toggled", mm.line));
        if (mm.n != gens[g].n) fail($sformatf("recall of line %0h sent again to %0d recipients, first to %0d", mm.line, mm.n, gens[g].n));
        gens[g].epoch = mm.epoch;
        gens[g].round_k = 1;
        gens[g].rounds++;
        gens[g].resets_at_round = link_resets;
        if (gens[g].owed == 0) owing_slice[gens[g].slice]++;
        gens[g].owed = mm.n;
        gens[g].ready_time = T_NEVER;
      end else begin
        if (mm.epoch != gens[g].epoch) fail($sformatf("recall message %016h: epoch changed within a round", d));
        if (mm.k != gens[g].round_k) fail($sformatf("recall message %016h: number %0d, expected %0d", d, mm.k, gens[g].round_k));
        if (mm.n != gens[g].n) fail($sformatf("recall message %016h: recipient count changed", d));
        if (mm.resent && gens[g].rounds == 1 && (t - last_link_up) > 3000.0) fail($sformatf("recall message %016h marked as sent again", d));
        gens[g].round_k = mm.k + 1;
      end
      gens[g].msgs.push_back(mm);
      check_msg(g, mm);
    endfunction

    // An acknowledgment slot that the link model delivered. It counts only for
    // a round whose messages have left since the last link reset, because the
    // link layer returns no credit before every acknowledgment from before
    // that reset has arrived.
    function void ack_delivered(int gidx, bit epoch, int count, real t);
      int g;
      g = cur_gen[gidx];
      if (g < 0) return;
      if (gens[g].resets_at_round != link_resets) return;
      if (gens[g].epoch != epoch || gens[g].owed == 0) return;
      if (count >= gens[g].owed) begin
        gens[g].owed = 0;
        gens[g].ready_time = t;
        owing_slice[gens[g].slice]--;
      end else begin
        gens[g].owed -= count;
      end
    endfunction

    // an index in flight as the link layer sees it, for injected acknowledgments
    function int owed_of(int gidx, output bit epoch);
      int g;
      g = cur_gen[gidx];
      epoch = 1'b0;
      if (g < 0) return 0;
      epoch = gens[g].epoch;
      return gens[g].owed;
    endfunction

    function int outstanding();
      int n;
      n = 0;
      foreach (reqs[i]) if (reqs[i].state != RQ_DONE && reqs[i].state != RQ_LOST) n++;
      return n;
    endfunction

    // end of a phase: everything is answered and every recall is complete
    function void final_check(real t);
      force_engine(t, 0.0);
      foreach (reqs[i]) begin
        if (reqs[i].state != RQ_DONE && reqs[i].state != RQ_LOST)
          fail($sformatf("request %016h at port %0d never answered (state %0d)", reqs[i].data, reqs[i].port, reqs[i].state));
      end
      for (int s = 0; s < SLICES; s++) begin
        foreach (m[s].ctx[rid]) begin
          if (m[s].ctx[rid].state == 0)
            fail($sformatf("slice %0d: recall of line %0h (kind %0d) never completed", s, m[s].ctx[rid].line, m[s].ctx[rid].kind));
          else if (m[s].ctx[rid].replays.size() > 0)
            fail($sformatf("slice %0d: %0d deferred reads of line %0h never replayed", s, m[s].ctx[rid].replays.size(), m[s].ctx[rid].line));
        end
        if (m[s].indices_used != 0) fail($sformatf("slice %0d: model still holds %0d recall indices", s, m[s].indices_used));
      end
      foreach (gens[g]) begin
        if (gens[g].ctx_rid < 0) fail($sformatf("recall message for line %0h (kind %0d) that no lookup explains", gens[g].line, gens[g].kind));
        else if (!gens[g].model_done) fail($sformatf("recall of line %0h (kind %0d, index %0d, generation %0d, %0d messages, owed %0d) seen on the link but never completed", gens[g].line, gens[g].kind, gens[g].gidx, g, gens[g].msgs.size(), gens[g].owed));
      end
    endfunction

    // drop what was completed, to keep the tables short between phases
    function void tidy();
      int ids[$];
      foreach (reqs[i]) if (reqs[i].state == RQ_DONE) ids.push_back(i);
      foreach (ids[k]) reqs.delete(ids[k]);
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int k = pend_imm[s][p].size() - 1; k >= 0; k--) begin
            if (!reqs.exists(pend_imm[s][p][k])) pend_imm[s][p].delete(k);
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        int rids[$];
        rids.delete();
        foreach (m[s].ctx[rid]) if (m[s].ctx[rid].state == 1 && m[s].ctx[rid].replays.size() == 0) rids.push_back(rid);
        foreach (rids[k]) m[s].ctx.delete(rids[k]);
      end
    endfunction
  endclass

  // Several explanations of what was seen, dropped as soon as an observation contradicts one
  class dir_checker;
    dir_scoreboard worlds[$];
    int            errors;
    int            forks;
    int            most;
    int            limit;
    int            merges;
    int            crowded;
    int            since_merge;

    function new(dir_scoreboard first);
      worlds.delete();
      worlds.push_back(first);
      errors = 0;
      forks = 0;
      most = 1;
      // The link run's background traffic needs more than 24 explanations at
      // once, or the true order of a deferral and a replay can be dropped.
      limit = 48;
      merges = 0;
      crowded = 0;
      since_merge = 0;
    endfunction

    function void tidy();
      foreach (worlds[k]) worlds[k].tidy();
    endfunction

    function dir_scoreboard primary();
      return worlds[0];
    endfunction

    // keep the explanations that took no new mismatch; report only when none is left
    function void settle(int prior[$]);
      dir_scoreboard keep[$];
      keep.delete();
      foreach (worlds[k]) if (worlds[k].errors == prior[k]) keep.push_back(worlds[k]);
      if (keep.size() == 0) begin
        foreach (worlds[0].msgs[j]) begin
          if (errors < 40) $display("%s", worlds[0].msgs[j]);
          errors++;
        end
        keep.push_back(worlds[0]);
      end
      worlds = keep;
      foreach (worlds[k]) worlds[k].msgs.delete();
    endfunction

    function void snapshot(ref int prior[$]);
      prior.delete();
      foreach (worlds[k]) prior.push_back(worlds[k].errors);
    endfunction

    function int accept(int port, bit [63:0] data, real t, int chain, bit isolated);
      int id;
      foreach (worlds[k]) id = worlds[k].accept(port, data, t, chain, isolated);
      return id;
    endfunction

    function void apply_cfg(bit [63:0] data);
      foreach (worlds[k]) worlds[k].apply_cfg(data);
    endfunction

    function int observe_rsp(int port, bit [63:0] obs, real t);
      int prior[$];
      int counts[$];
      dir_scoreboard grown[$];
      int n;
      int r;
      int alive;
      counts.delete();
      foreach (worlds[k]) begin
        r = worlds[k].observe_rsp(port, obs, t, -1, n);
        if (r == 2) return 2;
        counts.push_back(n);
      end
      begin
        int want;
        want = 0;
        foreach (counts[k]) want += counts[k];
        if (want > limit && worlds.size() > 1) begin
          dir_scoreboard kept[$];
          int kept_counts[$];
          longint seen[$];
          // drop duplicates before any new explanation is cut off
          kept.delete();
          kept_counts.delete();
          seen.delete();
          foreach (worlds[k]) begin
            longint d;
            bit dup;
            d = worlds[k].digest();
            dup = 1'b0;
            foreach (seen[j]) if (seen[j] == d) dup = 1'b1;
            if (!dup) begin
              seen.push_back(d);
              kept.push_back(worlds[k]);
              kept_counts.push_back(counts[k]);
            end else begin
              merges++;
            end
          end
          worlds = kept;
          counts = kept_counts;
          since_merge = 0;
        end
      end
      // Explanations that give this response no order are dropped below, so
      // only those that explain it count against the limit of new forks.
      snapshot(prior);
      grown.delete();
      alive = 0;
      foreach (counts[k]) if (counts[k] > 0) alive++;
      foreach (worlds[k]) begin
        for (int j = 1; j < counts[k]; j++) begin
          if (alive + grown.size() < limit) begin
            dir_scoreboard c;
            c = worlds[k].clone();
            void'(c.observe_rsp(port, obs, t, j, n));
            grown.push_back(c);
            forks++;
          end else begin
            crowded++;
          end
        end
        void'(worlds[k].observe_rsp(port, obs, t, 0, n));
      end
      foreach (grown[k]) begin
        worlds.push_back(grown[k]);
        prior.push_back(grown[k].errors);
      end
      settle(prior);
      since_merge++;
      if (worlds.size() > 4 && since_merge > 32) merge();
      if (worlds.size() > most) most = worlds.size();
      return 0;
    endfunction

    function void force_engine(real t, real age, bit do_merge);
      int prior[$];
      snapshot(prior);
      foreach (worlds[k]) worlds[k].force_engine(t, age);
      settle(prior);
      if (do_merge && worlds.size() > 1) merge();
    endfunction

    // explanations that reached the same state are one
    function void merge();
      since_merge = 0;
      begin
        longint seen[$];
        dir_scoreboard keep[$];
        keep.delete();
        foreach (worlds[k]) begin
          longint d;
          bit dup;
          d = worlds[k].digest();
          dup = 1'b0;
          foreach (seen[j]) if (seen[j] == d) dup = 1'b1;
          if (!dup) begin
            seen.push_back(d);
            keep.push_back(worlds[k]);
          end else begin
            merges++;
          end
        end
        worlds = keep;
      end
    endfunction

    function void link_reset();
      foreach (worlds[k]) worlds[k].link_reset();
    endfunction

    function void link_up(real t);
      foreach (worlds[k]) worlds[k].link_up(t);
    endfunction

    function void observe_msg(bit [63:0] d, real t);
      int prior[$];
      snapshot(prior);
      foreach (worlds[k]) worlds[k].observe_msg(d, t);
      settle(prior);
    endfunction

    function void ack_delivered(int gidx, bit epoch, int count, real t);
      foreach (worlds[k]) worlds[k].ack_delivered(gidx, epoch, count, t);
    endfunction

    function void core_reset();
      dir_scoreboard w;
      w = worlds[0];
      worlds.delete();
      worlds.push_back(w);
      w.core_reset();
    endfunction

    function void final_check(real t);
      int prior[$];
      snapshot(prior);
      foreach (worlds[k]) worlds[k].final_check(t);
      settle(prior);
    endfunction
  endclass

endpackage
