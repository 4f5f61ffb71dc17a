// Self-checking top-level testbench of the sparse coherence directory
`timescale 1ns/1ps

module dir_tb;
  import dir_ref_pkg::*;

  // run settings
  real    core_period;
  real    link_period;
  string  test;
  int     seed;
  longint max_cycles;

  // clocks
  bit core_clk;
  bit link_clk;
  bit core_rst_n;
  bit link_rst_n;
  longint cyc;
  longint lcyc;

  // ports
  logic        req_valid[4];
  logic [63:0] req_data[4];
  logic        req_ready[4];
  logic        rsp_valid[4];
  logic [63:0] rsp_data[4];
  logic        rsp_ready[4];
  logic        lk_rcl_valid;
  logic [63:0] lk_rcl_data;
  logic        lk_rcl_credit;
  logic        lk_ack_valid;
  logic [31:0] lk_ack_data;
  logic        lk_ack_credit;
  logic        lk_active;
  logic [19:0] scan_out;

  dir_top dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .ha_req0_valid (req_valid[0]),
    .ha_req0_data  (req_data[0]),
    .ha_req0_ready (req_ready[0]),
    .ha_req1_valid (req_valid[1]),
    .ha_req1_data  (req_data[1]),
    .ha_req1_ready (req_ready[1]),
    .ha_req2_valid (req_valid[2]),
    .ha_req2_data  (req_data[2]),
    .ha_req2_ready (req_ready[2]),
    .ha_req3_valid (req_valid[3]),
    .ha_req3_data  (req_data[3]),
    .ha_req3_ready (req_ready[3]),
    .ha_rsp0_valid (rsp_valid[0]),
    .ha_rsp0_data  (rsp_data[0]),
    .ha_rsp0_ready (rsp_ready[0]),
    .ha_rsp1_valid (rsp_valid[1]),
    .ha_rsp1_data  (rsp_data[1]),
    .ha_rsp1_ready (rsp_ready[1]),
    .ha_rsp2_valid (rsp_valid[2]),
    .ha_rsp2_data  (rsp_data[2]),
    .ha_rsp2_ready (rsp_ready[2]),
    .ha_rsp3_valid (rsp_valid[3]),
    .ha_rsp3_data  (rsp_data[3]),
    .ha_rsp3_ready (rsp_ready[3]),
    .lk_rcl_valid  (lk_rcl_valid),
    .lk_rcl_data   (lk_rcl_data),
    .lk_rcl_credit (lk_rcl_credit),
    .lk_ack_valid  (lk_ack_valid),
    .lk_ack_data   (lk_ack_data),
    .lk_ack_credit (lk_ack_credit),
    .lk_active     (lk_active),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  dir_scoreboard sb;
  dir_checker    chk;

  // random numbers, the same in every simulator
  longint unsigned rng_state;

  function int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  int bench_errors;

  function void bench_fail(string s);
    bench_errors++;
    if (bench_errors < 40) $display("[%0t] BENCH MISMATCH: %s", $time, s);
  endfunction

  // clock generation: the link clock starts with an offset that no core edge shares
  initial begin
    core_clk = 1'b0;
    link_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    link_period = 1.0;
  end

  initial begin
    #(0.5);
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(0.5 + 0.2371);
    forever #(link_period / 2.0) link_clk = !link_clk;
  end

  always @(posedge core_clk) cyc <= cyc + 1;
  always @(posedge link_clk) lcyc <= lcyc + 1;

  // --------------------------------------------------------------------------
  // home agent: request drivers
  typedef struct {
    bit [63:0] data;
    int        chain;
    bit        isolated;
  } send_t;

  send_t     sendq[4][$];
  bit        presented[4];
  send_t     cur_item[4];
  int        gap_left[4];
  int        gap_pct[4];
  int        gap_max[4];
  int        rsp_ready_pct[4];
  bit        core_in_reset;
  bit [19:0] next_tag;
  longint    acc_cycle[4];
  real       acc_time[4];
  int        accepted_count;
  bit        trace;

  // request chains: a request and its resends after RETRY
  int        next_chain;
  bit        chain_done[int];
  bit [63:0] chain_rsp[int];
  int        chain_retries[int];
  bit [63:0] chain_req[int];
  int        chain_port[int];
  bit        auto_resend;
  bit        chain_noresend[int];
  longint    chain_acc_cycle[int];
  longint    chain_rsp_cycle[int];
  int        tag_chain[int];
  int        shared_out[longint];
  int        excl_out[longint];
  int        excl_answers[longint];
  int        open_chains;

  function longint agent_key(bit [5:0] agent, bit [33:0] line);
    longint k;
    k = {24'd0, agent, line};
    return k;
  endfunction

  function int send(int port, bit [3:0] op, bit [33:0] addr, bit [5:0] agent, bit isolated = 1'b0, bit noresend = 1'b0);
    send_t it;
    int c;
    longint k;
    c = next_chain;
    next_chain++;
    it.data = mk_req(op, addr, agent, 20'd0);
    it.chain = c;
    it.isolated = isolated;
    chain_done[c] = 1'b0;
    chain_rsp[c] = '0;
    chain_retries[c] = 0;
    chain_req[c] = it.data;
    chain_port[c] = port;
    chain_noresend[c] = noresend;
    open_chains++;
    k = agent_key(agent, addr);
    if (op == OP_RD_SHARED) shared_out[k] = (shared_out.exists(k) ? shared_out[k] : 0) + 1;
    if (op == OP_RD_EXCL) excl_out[k] = (excl_out.exists(k) ? excl_out[k] : 0) + 1;
    sendq[port].push_back(it);
    return c;
  endfunction

  function int send_raw(int port, bit [63:0] data, bit isolated = 1'b0);
    send_t it;
    int c;
    c = next_chain;
    next_chain++;
    it.data = data;
    it.data[19:0] = '0;
    it.chain = c;
    it.isolated = isolated;
    chain_done[c] = 1'b0;
    chain_rsp[c] = '0;
    chain_retries[c] = 0;
    chain_req[c] = it.data;
    chain_port[c] = port;
    chain_noresend[c] = 1'b0;
    open_chains++;
    sendq[port].push_back(it);
    return c;
  endfunction

  function void chain_finish(int c, bit [63:0] r);
    bit [63:0] d;
    longint k;
    if (chain_done[c]) return;
    chain_done[c] = 1'b1;
    chain_rsp[c] = r;
    open_chains--;
    d = chain_req[c];
    k = agent_key(req_agent(d), req_addr(d));
    if (req_op(d) == OP_RD_SHARED && shared_out.exists(k)) shared_out[k]--;
    if (req_op(d) == OP_RD_EXCL && excl_out.exists(k)) excl_out[k]--;
  endfunction

  always @(posedge core_clk) begin
    bit [63:0] cfgs[$];
    cfgs.delete();
    if (core_in_reset) begin
      for (int p = 0; p < 4; p++) begin
        req_valid[p] <= 1'b0;
        presented[p] = 1'b0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (presented[p] && req_valid[p] && req_ready[p] === 1'b1) begin
          void'(chk.accept(p, req_data[p], $realtime, cur_item[p].chain, cur_item[p].isolated));
          if (trace) $display("bench: cycle %0d: port %0d takes %016h", cyc, p, req_data[p]);
          acc_cycle[p] = cyc;
          chain_acc_cycle[cur_item[p].chain] = cyc;
          acc_time[p] = $realtime;
          accepted_count++;
          if (req_op(req_data[p]) == OP_CFG) cfgs.push_back(req_data[p]);
          presented[p] = 1'b0;
        end
      end
      foreach (cfgs[k]) chk.apply_cfg(cfgs[k]);
      for (int p = 0; p < 4; p++) begin
        if (!presented[p]) begin
          if (gap_left[p] > 0) begin
            gap_left[p]--;
            req_valid[p] <= 1'b0;
          end else if (sendq[p].size() > 0) begin
            bit [63:0] d;
            cur_item[p] = sendq[p].pop_front();
            d = cur_item[p].data;
            d[19:0] = next_tag;
            tag_chain[int'(next_tag)] = cur_item[p].chain;
            next_tag = next_tag + 20'd1;
            req_valid[p] <= 1'b1;
            req_data[p] <= d;
            presented[p] = 1'b1;
            gap_left[p] = chance(gap_pct[p]) ? urange(1, gap_max[p]) : 0;
          end else begin
            req_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // home agent: response sinks
  typedef struct {
    int        port;
    bit [63:0] data;
    real       t;
  } obs_t;

  obs_t      obs_q[$];
  bit        rsp_wait[4];
  bit [63:0] rsp_last[4];
  longint    last_rsp_cycle;
  int        rsp_count;
  int        rsp_count_port[4];
  bit        force_ready[4];
  bit        hold_ready[4];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (core_in_reset) begin
        rsp_wait[p] = 1'b0;
        rsp_ready[p] <= 1'b0;
      end else begin
        if (rsp_wait[p] && (rsp_valid[p] !== 1'b1 || rsp_data[p] !== rsp_last[p]))
          bench_fail($sformatf("port %0d dropped or changed a response before it was taken", p));
        if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
          obs_t o;
          int c;
          o.port = p;
          o.data = rsp_data[p];
          o.t = $realtime;
          obs_q.push_back(o);
          if (trace) $display("bench: cycle %0d: port %0d answers %016h", cyc, p, o.data);
          last_rsp_cycle = cyc;
          rsp_count++;
          rsp_count_port[p]++;
          if (tag_chain.exists(int'(o.data[59:40]))) begin
            c = tag_chain[int'(o.data[59:40])];
            tag_chain.delete(int'(o.data[59:40]));
            chain_rsp_cycle[c] = cyc;
            if (chain_req.exists(c) && req_op(chain_req[c]) == OP_RD_EXCL) begin
              longint k;
              k = agent_key(req_agent(chain_req[c]), req_addr(chain_req[c]));
              excl_answers[k] = (excl_answers.exists(k) ? excl_answers[k] : 0) + 1;
            end
            if (o.data[63:60] == RSP_RETRY && auto_resend && chain_done.exists(c) && !chain_done[c] && !chain_noresend[c]) begin
              send_t it;
              it.data = chain_req[c];
              it.chain = c;
              it.isolated = 1'b0;
              chain_retries[c]++;
              chain_rsp[c] = o.data;
              sendq[p].push_back(it);
            end else if (chain_done.exists(c)) begin
              chain_finish(c, o.data);
            end
          end else begin
            bench_fail($sformatf("port %0d: response %016h with a tag that the home agent never sent", p, o.data));
          end
        end
        rsp_wait[p] = (rsp_valid[p] === 1'b1) && !rsp_ready[p];
        rsp_last[p] = rsp_data[p];
        if (hold_ready[p]) rsp_ready[p] <= 1'b0;
        else if (force_ready[p]) rsp_ready[p] <= 1'b1;
        else rsp_ready[p] <= chance(rsp_ready_pct[p]);
      end
    end
  end

  // scoreboard works between the clock edges
  int  blocked_cycles;
  bit  sb_enable;

  always @(negedge core_clk) begin
    if (sb_enable) begin
      while (obs_q.size() > 0) begin
        int r;
        r = chk.observe_rsp(obs_q[0].port, obs_q[0].data, obs_q[0].t);
        sb = chk.primary();
        if (r == 2) begin
          blocked_cycles++;
          if (blocked_cycles > 3000) begin
            bench_fail($sformatf("scoreboard waited too long for the recall message that names a victim (response %016h)", obs_q[0].data));
            void'(obs_q.pop_front());
            blocked_cycles = 0;
          end
          break;
        end
        void'(obs_q.pop_front());
        blocked_cycles = 0;
      end
      if (cyc % 64 == 0) begin
        chk.force_engine($realtime, 600.0 * core_period, cyc % 256 == 0);
        if (cyc % 1024 == 0) chk.tidy();
        sb = chk.primary();
      end
    end
  end

  // --------------------------------------------------------------------------
  // link layer and agents
  typedef struct {
    bit [63:0] d;
    longint    due;
    longint    arrive_ps;
  } lbuf_t;

  typedef struct {
    int        gidx;
    bit        epoch;
    bit [5:0]  agent;
    bit [33:0] line;
    longint    at;
    longint    key;
    bit        hold;
    int        hold_count;
    bit        pre;
  } ackp_t;

  lbuf_t  lbuf[$];
  ackp_t  ackq[$];
  int     lk_depth;
  int     lk_drain_pct;
  int     ack_lat_min;
  int     ack_lat_max;
  int     join_pct;
  int     ack_slots;
  int     stale_pct;
  int     excess_pct;
  int     zero_pct;
  bit     ack_hold;
  bit     ack_release[longint];
  int     ack_release_count;
  int     rcl_held;
  int     credits_to_return;
  int     ack_cred;
  bit     lk_active_q;
  bit     wait_rule;
  int     burst_state;
  int     burst_count;
  int     burst_wait;
  real    rst_rise_time;
  int     msg_count;
  int     flit_count;
  int     stale_sent;
  int     excess_sent;
  int     lk_up_count;
  longint ack_first_lcyc;
  bit     inject_valid;
  bit [15:0] inject_value;
  int     ack_budget;
  bit     link_ignore;
  bit     slow_agent_armed;
  int     slow_agent_lat;
  int     partner_gidx;

  // link layer and agents of the directed cases
  int     credit_budget;
  bit     credit_keep;
  bit     pre_deliver;
  bit     agent_hold[64];
  int     link_delay_max;
  int     agent_delay_ps;
  int     link_delay_once[64][$];
  int     ack_lat_once[64][$];
  int     msgs_to_agent[64];
  bit [63:0] last_msg_to[64];
  int     acks_from_agent[64];
  longint ack_cycle_agent[64];
  int     line_msgs[bit [33:0]];
  int     credit_count;

  function void lk_deliver(bit [63:0] d, longint arrive_ps = 0);
    ackp_t a;
    a.gidx = int'(d[23:17]);
    a.epoch = d[16];
    a.agent = d[29:24];
    a.line = d[63:30];
    a.key = agent_key(a.agent, a.line);
    a.pre = 1'b0;
    a.hold = 1'b0;
    a.hold_count = 0;
    // agents' rules on an outstanding request for the same line
    if (excl_out.exists(a.key) && excl_out[a.key] > 0) begin
      a.hold = 1'b1;
      a.hold_count = excl_answers.exists(a.key) ? excl_answers[a.key] : 0;
      a.at = lcyc + 1;
    end else if (shared_out.exists(a.key) && shared_out[a.key] > 0) begin
      a.at = lcyc + 1;
    end else if (ack_lat_once[a.agent].size() > 0) begin
      a.at = lcyc + ack_lat_once[a.agent].pop_front();
    end else if (slow_agent_armed) begin
      a.at = lcyc + slow_agent_lat;
      slow_agent_armed = 1'b0;
    end else if (agent_delay_ps > 0) begin
      a.at = link_edge(arrive_ps + urange(0, agent_delay_ps));
    end else begin
      a.at = lcyc + urange(ack_lat_min, ack_lat_max);
    end
    ackq.push_back(a);
    msgs_to_agent[a.agent]++;
    last_msg_to[a.agent] = d;
  endfunction

  // An agent has produced its acknowledgment once its latency has passed and
  // nothing holds it back.
  function bit ack_made(ackp_t a);
    if (a.at > lcyc || agent_hold[a.agent]) return 1'b0;
    if (a.hold && (excl_answers.exists(a.key) ? excl_answers[a.key] : 0) <= a.hold_count) return 1'b0;
    return 1'b1;
  endfunction

  // The agents act only at link clock edges, so a time drawn in picoseconds
  // takes effect at the first edge at or after it. Both delays of a message
  // are added before that rounding, to avoid rounding twice.
  function longint link_edge(longint t_ps);
    longint period_ps;
    period_ps = longint'(link_period * 1000.0);
    return (t_ps + period_ps - 1) / period_ps;
  endfunction

  // time a message spends in the link layer before it reaches its agent
  function longint msg_delay(bit [5:0] agent);
    if (link_delay_once[agent].size() > 0) return link_delay_once[agent].pop_front();
    if (link_delay_max > 0) return urange(1, link_delay_max);
    return 0;
  endfunction

  function bit ack_ready(ackp_t a);
    if ((a.pre && !pre_deliver) || a.at > lcyc || agent_hold[a.agent]) return 1'b0;
    if (a.hold && (excl_answers.exists(a.key) ? excl_answers[a.key] : 0) <= a.hold_count) return 1'b0;
    if (ack_hold && !ack_release.exists(a.line) && ack_budget <= 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [15:0] build_slot(ref int used, output bit real_slot, output int gidx, output bit epoch, output int count);
    int first;
    ackp_t a;
    real_slot = 1'b0;
    gidx = 0;
    epoch = 1'b0;
    count = 0;
    first = -1;
    foreach (ackq[i]) begin
      if (first < 0 && ack_ready(ackq[i])) first = i;
    end
    if (first < 0) return 16'd0;
    a = ackq[first];
    ackq.delete(first);
    count = 1;
    acks_from_agent[a.agent]++;
    ack_cycle_agent[a.agent] = cyc;
    if (ack_hold && !ack_release.exists(a.line)) begin
      ack_budget--;
    end else if (chance(join_pct)) begin
      for (int i = ackq.size() - 1; i >= 0; i--) begin
        if (count < 64 && ack_ready(ackq[i]) && ackq[i].gidx == a.gidx && ackq[i].epoch == a.epoch) begin
          acks_from_agent[ackq[i].agent]++;
          ack_cycle_agent[ackq[i].agent] = cyc;
          ackq.delete(i);
          count++;
        end
      end
    end
    if (excess_pct > 0) begin
      bit e;
      int owed;
      owed = sb.owed_of(a.gidx, e);
      if (e == a.epoch && owed == count && chance(excess_pct) && count < 64) begin
        count = count + urange(1, 64 - count);
        excess_sent++;
      end
    end
    real_slot = 1'b1;
    gidx = a.gidx;
    epoch = a.epoch;
    used++;
    return {1'b1, a.epoch, a.gidx[6:0], count[6:0]};
  endfunction

  function bit [15:0] stale_slot();
    int g;
    bit e;
    int owed;
    for (int tries = 0; tries < 8; tries++) begin
      g = urange(0, 127);
      owed = sb.owed_of(g, e);
      if (owed > 0) begin
        int cnt;
        cnt = urange(1, 64);
        stale_sent++;
        return {1'b1, !e, g[6:0], cnt[6:0]};
      end
    end
    return 16'd0;
  endfunction

  // The link outputs are judged only once the link reset has reached them,
  // because a gate-level run starts from random register values.
  bit link_reset_seen = 1'b0;
  int link_low_cycles = 0;

  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1) begin
      if (link_low_cycles < 8) link_low_cycles++;
      else link_reset_seen = 1'b1;
    end else begin
      link_low_cycles = 0;
    end
  end

  always @(posedge link_clk) begin
    if (!link_reset_seen) begin
      lk_rcl_credit <= 1'b0;
      lk_ack_valid <= 1'b0;
    end else begin
      if (lk_active !== 1'b1) begin
        if (lk_rcl_valid === 1'b1) bench_fail("recall message while lk_active is low");
        if (lk_ack_credit === 1'b1) bench_fail("acknowledgment credit while lk_active is low");
      end

      // lk_active falls: the link layer flushes and forgets its credits
      if (lk_active_q && lk_active !== 1'b1) begin
        chk.link_reset();
        lbuf.delete();
        foreach (ackq[i]) ackq[i].pre = 1'b1;
        rcl_held = 0;
        credits_to_return = 0;
        ack_cred = 0;
        wait_rule = 1'b0;
        burst_state = 0;
      end
      if (!lk_active_q && lk_active === 1'b1) begin
        int after;
        chk.link_up($realtime);
        lk_up_count++;
        link_ignore = 1'b0;
        wait_rule = 1'b1;
        burst_state = 1;
        burst_wait = 0;
        burst_count = 0;
        after = int'(($realtime - rst_rise_time) / link_period);
        if (rst_rise_time > 0.0 && (after < 4 || after > 14))
          bench_fail($sformatf("lk_active rose %0d link cycles after the resets ended", after));
      end
      lk_active_q = (lk_active === 1'b1);

      // Pre-reset acknowledgments are dropped once the agent produces them.
      // With pre_deliver the link layer drops only those produced while
      // lk_active is low, and delivers the others as the link rule allows.
      for (int i = ackq.size() - 1; i >= 0; i--) begin
        if (!pre_deliver && ackq[i].pre && ackq[i].at <= lcyc) ackq.delete(i);
        else if (pre_deliver && ackq[i].pre && lk_active !== 1'b1 && ack_made(ackq[i])) ackq.delete(i);
      end

      if (lk_active === 1'b1) begin
        if (lk_ack_credit === 1'b1) begin
          ack_cred++;
          if (ack_cred > 16) bench_fail("more than 16 acknowledgment credits outstanding");
        end
        if (burst_state == 1) begin
          if (lk_ack_credit === 1'b1) begin
            burst_state = 2;
            burst_count = 1;
          end else begin
            burst_wait++;
            if (burst_wait > 40) begin
              bench_fail("no acknowledgment credit within 40 link cycles of lk_active");
              burst_state = 0;
            end
          end
        end else if (burst_state == 2) begin
          if (lk_ack_credit === 1'b1) begin
            burst_count++;
            if (burst_count == 16) burst_state = 0;
          end else begin
            bench_fail($sformatf("acknowledgment credit burst broke off after %0d pulses", burst_count));
            burst_state = 0;
          end
        end

        if (lk_rcl_valid === 1'b1) begin
          lbuf_t b;
          if (rcl_held <= 0) bench_fail($sformatf("recall message %016h sent without a credit", lk_rcl_data));
          else rcl_held--;
          b.d = lk_rcl_data;
          if (agent_delay_ps > 0) begin
            b.arrive_ps = lcyc * longint'(link_period * 1000.0) + urange(0, agent_delay_ps);
            b.due = link_edge(b.arrive_ps);
          end else begin
            b.arrive_ps = 0;
            b.due = lcyc + msg_delay(lk_rcl_data[29:24]);
          end
          lbuf.push_back(b);
          msg_count++;
          line_msgs[lk_rcl_data[63:30]] = (line_msgs.exists(lk_rcl_data[63:30]) ? line_msgs[lk_rcl_data[63:30]] : 0) + 1;
          if (trace) $display("bench: link cycle %0d: recall message %016h", lcyc, lk_rcl_data);
          if (!link_ignore) begin
            chk.observe_msg(lk_rcl_data, $realtime);
            sb = chk.primary();
          end
        end

        // the oldest message whose time in the link layer has passed, or
        // with drawn delays every such message, each at its own agent
        if (agent_delay_ps > 0) begin
          for (int i = 0; i < lbuf.size(); i++) begin
            if (lbuf[i].due <= lcyc) begin
              lk_deliver(lbuf[i].d, lbuf[i].arrive_ps);
              lbuf.delete(i);
              i--;
            end
          end
        end else if (lbuf.size() > 0 && chance(lk_drain_pct)) begin
          int k;
          k = -1;
          foreach (lbuf[i]) if (k < 0 && lbuf[i].due <= lcyc) k = i;
          if (k >= 0) begin
            lbuf_t b;
            b = lbuf[k];
            lbuf.delete(k);
            lk_deliver(b.d);
          end
        end

        if (wait_rule) begin
          bit pre_left;
          pre_left = 1'b0;
          foreach (ackq[i]) if (ackq[i].pre) pre_left = 1'b1;
          if (lbuf.size() == 0 && !pre_left) wait_rule = 1'b0;
        end

        // a credit for every free place of the recall buffer
        if (!wait_rule) begin
          int free;
          free = lk_depth - (rcl_held + (credit_keep ? 0 : lbuf.size()) + credits_to_return);
          if (free > 0) credits_to_return += free;
        end

        if (!wait_rule && credits_to_return > 0 && credit_budget != 0) begin
          lk_rcl_credit <= 1'b1;
          credits_to_return--;
          rcl_held++;
          credit_count++;
          if (credit_budget > 0) credit_budget--;
        end else begin
          lk_rcl_credit <= 1'b0;
        end

        // acknowledgment flits, two slots each
        if (ack_cred > 0) begin
          bit [15:0] s0;
          bit [15:0] s1;
          bit r0;
          bit r1;
          int g0;
          int g1;
          bit e0;
          bit e1;
          int c0;
          int c1;
          int used;
          used = 0;
          r1 = 1'b0;
          s1 = '0;
          g1 = 0;
          e1 = 1'b0;
          c1 = 0;
          s0 = build_slot(used, r0, g0, e0, c0);
          if (used > 0 && partner_gidx < 0 && ack_slots > 1) s1 = build_slot(used, r1, g1, e1, c1);
          if (used > 0 && partner_gidx >= 0) begin
            bit partner_epoch;
            void'(sb.owed_of(partner_gidx, partner_epoch));
            s1 = {1'b1, partner_epoch, partner_gidx[6:0], 7'd0};
          end else if (inject_valid && !r1) begin
            s1 = inject_value;
            inject_valid = 1'b0;
            used++;
          end else if (used > 0 && !r1 && stale_pct > 0 && chance(stale_pct)) begin
            s1 = stale_slot();
          end else if (used > 0 && !r1 && zero_pct > 0 && chance(zero_pct)) begin
            s1 = {1'b1, e0, g0[6:0], 7'd0};
          end
          if (used > 0) begin
            if (partner_gidx >= 0) begin
              lk_ack_data <= {s1, s0};
            end else if (chance(50) && !r1 && s1 == 16'd0) begin
              lk_ack_data <= {s1, s0};
            end else if (chance(30)) begin
              lk_ack_data <= {s0, s1};
            end else begin
              lk_ack_data <= {s1, s0};
            end
            lk_ack_valid <= 1'b1;
            if (trace) $display("bench: link cycle %0d: acknowledgment slots %04h %04h", lcyc, s1, s0);
            ack_cred--;
            flit_count++;
            if (ack_first_lcyc < 0) ack_first_lcyc = lcyc;
            if (r0 && !link_ignore) chk.ack_delivered(g0, e0, c0, $realtime + link_period);
            if (r1 && !link_ignore) chk.ack_delivered(g1, e1, c1, $realtime + link_period);
          end else begin
            lk_ack_valid <= 1'b0;
          end
        end else begin
          lk_ack_valid <= 1'b0;
        end
      end else begin
        lk_rcl_credit <= 1'b0;
        lk_ack_valid <= 1'b0;
      end
    end
  end

  // port trace of resets, lk_active and credits
  bit core_rst_q;
  bit link_rst_q;
  bit lk_active_trace;
  int credit_pulses;

  always @(posedge link_clk) begin
    if (trace) begin
      if (core_rst_n !== core_rst_q) $display("bench: link cycle %0d: core_rst_n %0b", lcyc, core_rst_n);
      if (link_rst_n !== link_rst_q) $display("bench: link cycle %0d: link_rst_n %0b", lcyc, link_rst_n);
      if (lk_active !== lk_active_trace) $display("bench: link cycle %0d: lk_active %0b (recall credits held %0d)", lcyc, lk_active, rcl_held);
      if (lk_rcl_credit === 1'b1) begin
        credit_pulses++;
        if (credit_pulses % 8 == 0) $display("bench: link cycle %0d: %0d recall credits returned, %0d held", lcyc, credit_pulses, rcl_held);
      end
    end
    core_rst_q = core_rst_n;
    link_rst_q = link_rst_n;
    lk_active_trace = lk_active;
  end

  // --------------------------------------------------------------------------
  // reset behaviour at the ports
  int     core_low_cycles;
  bit     init_measure;
  int     init_cycles;
  int     init_last;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_cycles++;
      // two synchronizer stages, the reset register and the port flop
      if (core_low_cycles > 4) begin
        for (int p = 0; p < 4; p++) begin
          if (req_ready[p] === 1'b1) bench_fail($sformatf("ha_req%0d_ready high during core reset", p));
          if (rsp_valid[p] === 1'b1) bench_fail($sformatf("ha_rsp%0d_valid high during core reset", p));
        end
      end
      init_measure = 1'b1;
      init_cycles = 0;
    end else begin
      core_low_cycles = 0;
      if (init_measure) begin
        bit any;
        any = 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (req_ready[p] === 1'b1) any = 1'b1;
          if (rsp_valid[p] === 1'b1) bench_fail($sformatf("ha_rsp%0d_valid high while the directory initializes", p));
        end
        if (any) begin
          init_measure = 1'b0;
          init_last = init_cycles;
          if (init_cycles < 256 || init_cycles > 400)
            bench_fail($sformatf("ha_req_ready rose %0d cycles after the core reset", init_cycles));
        end
        init_cycles++;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]))
            bench_fail($sformatf("port %0d control output unknown after reset", p));
        end
      end
    end
  end

  always @(posedge link_clk) begin
    if (core_rst_n && link_rst_n && lk_active_q) begin
      if ($isunknown(lk_rcl_valid) || $isunknown(lk_ack_credit) || $isunknown(lk_active))
        bench_fail("link control output unknown after reset");
    end
  end

  // --------------------------------------------------------------------------
  // reset control
  real min_reset_ns;

  task automatic core_reset_pulse(real len_ns);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    drop_core_side();
    #(len_ns);
    core_rst_n = 1'b1;
    if (link_rst_n) rst_rise_time = $realtime;
    @(posedge core_clk);
    core_in_reset = 1'b0;
  endtask

  task automatic link_reset_pulse(real len_ns);
    link_rst_n = 1'b0;
    #(len_ns);
    link_rst_n = 1'b1;
    if (core_rst_n) rst_rise_time = $realtime;
  endtask

  task automatic both_reset_pulse(real len_ns);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    core_in_reset = 1'b1;
    drop_core_side();
    #(len_ns);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    rst_rise_time = $realtime;
    @(posedge core_clk);
    core_in_reset = 1'b0;
  endtask

  // masks of retired ways as the bench wrote them
  bit [WAYS-1:0] mask_now[4];

  // everything that the home agent had in flight is lost with a core reset
  function void drop_core_side();
    for (int p = 0; p < 4; p++) sendq[p].delete();
    foreach (chain_done[c]) if (!chain_done[c]) chain_finish(c, 64'hFFFF_FFFF_FFFF_FFFF);
    tag_chain.delete();
    obs_q.delete();
    chk.core_reset();
    sb = chk.primary();
    link_ignore = 1'b1;
    blocked_cycles = 0;
    for (int q = 0; q < 4; q++) mask_now[q] = '0;
  endfunction

  task automatic wait_ready();
    int n;
    n = 0;
    while (!(req_ready[0] === 1'b1 || req_ready[1] === 1'b1 || req_ready[2] === 1'b1 || req_ready[3] === 1'b1)) begin
      @(posedge core_clk);
      n++;
      if (n > 2000) begin
        bench_fail("ha_req_ready never rose after reset");
        return;
      end
    end
  endtask

  task automatic wait_link_up();
    int n;
    n = 0;
    while (!(lk_active_q && !wait_rule && burst_state == 0)) begin
      @(posedge link_clk);
      n++;
      if (n > 20000) begin
        bench_fail("link side never came up");
        return;
      end
    end
  endtask

  task automatic wait_chain(int c, int limit = 20000);
    int n;
    n = 0;
    while (!chain_done[c]) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        bench_fail($sformatf("request %016h at port %0d never answered", chain_req[c], chain_port[c]));
        chain_finish(c, '1);
        return;
      end
    end
  endtask

  // quiet: no request open, link idle, scoreboard caught up
  task automatic wait_quiet(int limit = 6000);
    int n;
    n = 0;
    while (open_chains > 0 || obs_q.size() > 0 || lbuf.size() > 0 || ackq.size() > 0 ||
           sendq[0].size() > 0 || sendq[1].size() > 0 || sendq[2].size() > 0 || sendq[3].size() > 0) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        bench_fail($sformatf("no quiet after %0d cycles: %0d requests open, %0d acknowledgments waiting", limit, open_chains, ackq.size()));
        begin
          int shown_open;
          shown_open = 0;
          foreach (chain_done[c]) begin
            if (!chain_done[c] && shown_open < 6) begin
              $display("bench: open request %016h at port %0d, %0d retries, last answer %016h", chain_req[c], chain_port[c], chain_retries[c], chain_rsp[c]);
              shown_open++;
            end
          end
          $display("bench: lk_active %0d, link buffer %0d, credits held %0d, acknowledgment credits %0d, waiting for the link rule %0d",
                   lk_active, lbuf.size(), rcl_held, ack_cred, wait_rule);
          if (trace) begin
            foreach (sb.reqs[i]) begin
              if (sb.reqs[i].state != RQ_DONE && sb.reqs[i].state != RQ_LOST) begin
                int rs;
                int g;
                rs = sb.reqs[i].slice;
                g = (sb.reqs[i].rid >= 0 && sb.m[rs].ctx.exists(sb.reqs[i].rid)) ? sb.gen_of_ctx(rs, sb.reqs[i].rid) : -2;
                $display("bench: model request %016h port %0d accepted at %0t: state %0d, recall %0d, message generation %0d, owed %0d",
                         sb.reqs[i].data, sb.reqs[i].port, sb.reqs[i].t_acc, sb.reqs[i].state, sb.reqs[i].rid, g,
                         (g >= 0) ? sb.gens[g].owed : -1);
              end
            end
            for (int q = 0; q < 4; q++) $display("bench: model slice %0d: %0d indices used, %0d deferred places used", q, sb.m[q].indices_used, sb.m[q].deferred_used);
          end
        end
        return;
      end
    end
    repeat (40) @(posedge core_clk);
  endtask

  function void phase(string name);
    $display("bench: cycle %0d: %s", cyc, name);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // configuration packets
  function bit [63:0] cfg_word(int slice, bit [2:0] op);
    bit [63:0] d;
    d = '0;
    d[63:60] = OP_CFG;
    d[59:57] = op;
    d[27:26] = slice[1:0];
    return d;
  endfunction

  function int cfg_region(int port, int slice, int n, bit [21:0] base, bit [21:0] limit, bit policy, bit enable);
    bit [63:0] d;
    d = cfg_word(slice, 3'd1);
    d[56:54] = n[2:0];
    d[51:30] = limit;
    void'(send_raw(port, d));
    d = cfg_word(slice, 3'd0);
    d[56:54] = n[2:0];
    d[53] = policy;
    d[52] = enable;
    d[51:30] = base;
    return send_raw(port, d);
  endfunction

  function int cfg_inject(int port, int slice, int way, int bit1, int bit2, bit two);
    bit [63:0] d;
    d = cfg_word(slice, 3'd2);
    d[51:48] = way[3:0];
    d[47:42] = bit1[5:0];
    d[41:36] = bit2[5:0];
    d[35] = two;
    return send_raw(port, d, 1'b1);
  endfunction

  function int cfg_counters(int port, int slice);
    return send_raw(port, cfg_word(slice, 3'd3));
  endfunction

  function int cfg_retire(int port, int slice, bit write, bit [WAYS-1:0] mask);
    bit [63:0] d;
    d = cfg_word(slice, 3'd4);
    d[56] = write;
    d[45:36] = mask;
    return send_raw(port, d);
  endfunction

  // the answer to a mask write or read: DONE with the mask as it was before
  function void check_mask(int c, int slice, bit [WAYS-1:0] mask, string what);
    bit [33:0] payload;
    payload = '0;
    payload[11:2] = mask;
    if (chain_rsp[c][63:60] != RSP_DONE || chain_rsp[c][33:0] != payload)
      bench_fail($sformatf("slice %0d: %s of the retired ways answered %016h, expected DONE with mask %03h", slice, what, chain_rsp[c], mask));
  endfunction

  // add ways to one slice's mask, then read it back
  task automatic retire(int port, int slice, bit [WAYS-1:0] ways);
    int c;
    c = cfg_retire(port, slice, 1'b1, ways);
    wait_chain(c);
    check_mask(c, slice, mask_now[slice], "write");
    mask_now[slice] = mask_now[slice] | ways;
    c = cfg_retire(port, slice, 1'b0, '0);
    wait_chain(c);
    check_mask(c, slice, mask_now[slice], "read-back");
  endtask

  task automatic read_masks(string what);
    int c;
    for (int s = 0; s < 4; s++) begin
      c = cfg_retire(s, s, 1'b0, '0);
      wait_chain(c);
      check_mask(c, s, mask_now[s], what);
    end
  endtask

  // bring-up after a core reset: every mask written, then every mask read back
  task automatic bring_up(bit [WAYS-1:0] masks[4]);
    int c;
    for (int s = 0; s < 4; s++) begin
      c = cfg_retire(0, s, 1'b1, masks[s]);
      wait_chain(c);
      check_mask(c, s, mask_now[s], "bring-up write");
      mask_now[s] = mask_now[s] | masks[s];
    end
    read_masks("bring-up read-back");
  endtask

  // --------------------------------------------------------------------------
  // defaults of a run
  task automatic set_defaults();
    for (int p = 0; p < 4; p++) begin
      gap_pct[p] = 0;
      gap_max[p] = 1;
      rsp_ready_pct[p] = 100;
      force_ready[p] = 1'b0;
      hold_ready[p] = 1'b0;
    end
    lk_depth = 32;
    lk_drain_pct = 100;
    ack_lat_min = 4;
    ack_lat_max = 20;
    join_pct = 50;
    ack_slots = 2;
    stale_pct = 0;
    excess_pct = 0;
    zero_pct = 0;
    ack_hold = 1'b0;
    auto_resend = 1'b1;
    credit_budget = -1;
    credit_keep = 1'b0;
    pre_deliver = 1'b0;
    link_delay_max = 0;
    agent_delay_ps = 0;
    for (int a = 0; a < 64; a++) begin
      agent_hold[a] = 1'b0;
      link_delay_once[a].delete();
      ack_lat_once[a].delete();
    end
  endtask

  // --------------------------------------------------------------------------
  // tests

  // addresses: a set belongs to the port that its low two bits name
  function bit [33:0] line_of(int slice, int set, bit [23:0] tag);
    return mk_addr(slice, set, tag);
  endfunction

  function bit [3:0] random_op(int pct_shared, int pct_excl);
    int r;
    r = urange(0, 99);
    if (r < pct_shared) return OP_RD_SHARED;
    if (r < pct_shared + pct_excl) return OP_RD_EXCL;
    return OP_EVICT;
  endfunction

  // balanced traffic: each slice is offered one request every two cycles
  task automatic balanced_phase(int window, output int figure);
    int start_rsp;
    int warm;
    warm = 150;
    for (int n = 0; n < warm + window; n++) begin
      @(posedge core_clk);
      if (n == warm) start_rsp = rsp_count;
      if (cyc % 2 == 0) begin
        for (int p = 0; p < 4; p++) begin
          if (sendq[p].size() < 2) begin
            int s;
            int set;
            bit [23:0] tag;
            s = (p + int'(cyc / 64)) % 4;
            set = 4 * urange(0, 15) + p;
            tag = 24'h010000 + 24'(urange(0, 5));
            void'(send(p, random_op(55, 20), line_of(s, set, tag), 6'(urange(0, 15))));
          end
        end
      end
    end
    figure = (rsp_count - start_rsp) * 1000 / window;
  endtask

  // recall phase state: lines with four sharers in a recall region
  int        rl_ptr[4][64][4];
  int        rl_vslot[4][64];
  int        rl_chain[4][64];
  int        rl_agent[4][64];
  int        rl_next_agent;

  function bit [33:0] rl_line(int s, int j);
    return line_of(s, 4 * j + s, 24'h800000 + 24'(j));
  endfunction

  function bit rl_is_ptr(int s, int j, int a);
    for (int k = 0; k < 4; k++) if (rl_ptr[s][j][k] == a) return 1'b1;
    return 1'b0;
  endfunction

  function int rl_new_agent(int s, int j);
    int a;
    do begin
      rl_next_agent = (rl_next_agent + 7) % 64;
      a = rl_next_agent;
    end while (rl_is_ptr(s, j, a));
    return a;
  endfunction

  // start one overflow on line j of slice s
  function void rl_overflow(int s, int j);
    int a;
    a = rl_new_agent(s, j);
    rl_agent[s][j] = a;
    rl_chain[s][j] = send(s, OP_RD_SHARED, rl_line(s, j), 6'(a));
  endfunction

  // a finished overflow: the new agent takes the next victim slot
  function void rl_collect(int s, int j);
    if (rl_chain[s][j] > 0 && chain_done[rl_chain[s][j]]) begin
      rl_vslot[s][j] = (rl_vslot[s][j] + 1) % 4;
      rl_ptr[s][j][rl_vslot[s][j]] = rl_agent[s][j];
      rl_chain[s][j] = 0;
    end
  endfunction

  task automatic recall_setup(int lines);
    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    rl_next_agent = 0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < lines; j++) begin
        rl_vslot[s][j] = 0;
        rl_chain[s][j] = 0;
        for (int k = 0; k < 4; k++) begin
          rl_ptr[s][j][k] = (16 * s + 4 * j + k) % 64;
          void'(send(s, OP_RD_SHARED, rl_line(s, j), 6'(rl_ptr[s][j][k])));
        end
      end
    end
    wait_quiet();
  endtask

  task automatic recall_phase(int window, output int rate, output int inflight_max);
    int lines;
    int start_cpl;
    int done_cpl;
    int open_per_slice[4];
    lines = 48;
    recall_setup(lines);

    // burst: every index of every slice at once, acknowledgments held
    ack_hold = 1'b1;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 32; j++) rl_overflow(s, j);
    end
    for (int n = 0; n < 4000 && sb.inflight < 128; n++) @(posedge core_clk);
    inflight_max = sb.inflight_max;
    cycles(50);
    ack_hold = 1'b0;
    ack_lat_min = 8;
    ack_lat_max = 24;

    // steady recalls: every lookup an overflow or a completion
    done_cpl = 0;
    for (int n = 0; n < 300 + window; n++) begin
      @(posedge core_clk);
      if (n == 300) start_cpl = done_cpl;
      for (int s = 0; s < 4; s++) begin
        open_per_slice[s] = 0;
        for (int j = 0; j < lines; j++) begin
          if (rl_chain[s][j] > 0 && chain_done[rl_chain[s][j]]) begin
            rl_collect(s, j);
            done_cpl++;
          end
          if (rl_chain[s][j] > 0) open_per_slice[s]++;
        end
        if (sendq[s].size() < 2 && open_per_slice[s] < 30) begin
          for (int k = 0; k < lines; k++) begin
            int j;
            j = (int'(cyc) + 5 * k) % lines;
            if (rl_chain[s][j] == 0) begin
              rl_overflow(s, j);
              break;
            end
          end
        end
      end
    end
    rate = (done_cpl - start_cpl) * 1000 / window;
    wait_quiet();
    for (int s = 0; s < 4; s++) for (int j = 0; j < lines; j++) rl_collect(s, j);
  endtask

  task automatic test_workload();
    int f;
    int rate;
    int imax;
    int retire_mask;
    // +retire_mask=HEX: the same ways retired in every slice before any traffic
    if ($value$plusargs("retire_mask=%h", retire_mask)) begin
      bit [WAYS-1:0] masks[4];
      phase($sformatf("bring-up with ways %03h retired in every slice", retire_mask));
      for (int s = 0; s < 4; s++) masks[s] = retire_mask[WAYS-1:0];
      bring_up(masks);
      wait_quiet();
    end
    phase("balanced traffic, no overflow");
    balanced_phase(1500, f);
    $display("FIGURE responses_per_kcycle %0d", f);
    wait_quiet();
    phase("recalls over all four slices");
    recall_phase(1200, rate, imax);
    $display("FIGURE recalls_per_kcycle %0d", rate);
    $display("FIGURE recalls_in_flight_max %0d", imax);
    if (f < 1990) $display("bench: responses_per_kcycle %0d below the goal of 1990", f);
    if (rate < 990) $display("bench: recalls_per_kcycle %0d below the goal of 990", rate);
    if (imax < 128) $display("bench: recalls_in_flight_max %0d below the goal of 128", imax);
  endtask

  // one request at a time through an idle directory
  task automatic test_latency();
    int worst;
    int worst_phase[2];
    worst = 0;
    worst_phase = '{0, 0};
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b1;
    // each port and slice twice, accepted in an even and an odd cycle, to meet both phases of the read slot
    for (int k = 0; k < 32; k++) begin
      int s;
      int p;
      int c;
      int lat;
      int ph;
      s = (k / 2) % 4;
      p = (k / 8) % 4;
      cycles(20);
      if ((cyc + k) % 2 == 1) cycles(1);
      c = send(p, OP_RD_SHARED, line_of(s, 4 * s + p, 24'h000100 + 24'(k)), 6'(p));
      wait_chain(c);
      lat = int'(chain_rsp_cycle[c] - chain_acc_cycle[c]);
      ph = int'(chain_acc_cycle[c] % 2);
      if (lat > worst) worst = lat;
      if (lat > worst_phase[ph]) worst_phase[ph] = lat;
      $display("bench: idle latency port %0d slice %0d, accepted in an %s cycle: %0d cycles", p, s, ph ? "odd" : "even", lat);
    end
    $display("bench: idle latency worst %0d cycles after an even acceptance, %0d after an odd one", worst_phase[0], worst_phase[1]);
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 10) bench_fail($sformatf("idle latency %0d cycles, above the budget of 10", worst));
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b0;
    table_walk();
  endtask

  // every row of the hit and miss tables, one port, one request at a time
  task automatic step(int p, bit [3:0] op, bit [33:0] a, int agent);
    int c;
    c = send(p, op, a, 6'(agent));
    wait_chain(c);
  endtask

  task automatic table_walk();
    bit [33:0] l;
    bit [33:0] l2;
    bit [63:0] d;
    int c;
    l = line_of(1, 8 + 2, 24'h000555);
    l2 = line_of(1, 8 + 2, 24'h000556);
    step(2, OP_RD_SHARED, l, 10);
    step(2, OP_RD_SHARED, l, 10);
    step(2, OP_RD_SHARED, l, 11);
    step(2, OP_RD_SHARED, l, 12);
    step(2, OP_RD_SHARED, l, 13);
    step(2, OP_EVICT, l, 11);
    step(2, OP_EVICT, l, 40);
    step(2, OP_RD_SHARED, l, 14);
    step(2, OP_RD_SHARED, l, 33);
    step(2, OP_RD_SHARED, l, 50);
    step(2, OP_RD_SHARED, l, 33);
    step(2, OP_EVICT, l, 10);
    step(2, OP_RD_EXCL, l, 20);
    step(2, OP_RD_SHARED, l, 20);
    step(2, OP_RD_SHARED, l, 21);
    step(2, OP_RD_EXCL, l, 21);
    step(2, OP_EVICT, l, 22);
    step(2, OP_EVICT, l, 21);
    step(2, OP_EVICT, l, 21);
    step(2, OP_RD_EXCL, l2, 5);
    step(2, OP_RD_SHARED, l, 6);
    step(2, OP_EVICT, l, 6);
    step(2, OP_EVICT, l2, 5);
    step(2, OP_RD_SHARED, l2, 7);
    // unknown opcodes leave the directory as it was
    phase("unknown opcodes leave the directory as it was");
    for (int op = 3; op < 15; op++) begin
      d = mk_req(4'(op), l2, 6'd9, 20'd0);
      c = send_raw(2, d);
      wait_chain(c);
    end
    step(2, OP_RD_SHARED, l2, 7);
    for (int op = 4; op < 8; op++) begin
      c = send_raw(2, cfg_word(1, 3'(op)));
      wait_chain(c);
    end
    c = cfg_counters(2, 1);
    wait_chain(c);
  endtask

  // --------------------------------------------------------------------------
  // tasks of the directed tests

  // the owner port of a set
  function int owner(int set);
    return set % 4;
  endfunction

  task automatic step_iso(int p, bit [3:0] op, bit [33:0] a, int agent);
    int c;
    c = send(p, op, a, 6'(agent), 1'b1);
    wait_chain(c);
    cycles(6);
  endtask

  task automatic readers(bit [33:0] a, int agents[$]);
    int c;
    foreach (agents[k]) begin
      c = send(owner(addr_set(a)), OP_RD_SHARED, a, 6'(agents[k]));
    end
    wait_chain(c);
    cycles(4);
  endtask

  // an agent that the entry in this way already names, so a read changes nothing
  function int holder(entry_t e);
    if (e.coarse) begin
      for (int g = 0; g < 16; g++) if (e.sharers[g]) return 4 * g;
    end
    return int'(ptr(e, 0));
  endfunction

  function int single_plru(bit [PLRU_STATES-1:0] pl);
    int v;
    v = -1;
    for (int k = 0; k < PLRU_STATES; k++) begin
      if (pl[k]) begin
        if (v >= 0) return -1;
        v = k;
      end
    end
    return v;
  endfunction

  // touch ways until the tree bits name the wanted victim
  task automatic make_victim(int s, int set, int target);
    for (int n = 0; n < 20; n++) begin
      int pv;
      int v;
      set_t st;
      wait_quiet(4000);
      st = sb.m[s].sets[set];
      pv = single_plru(st.plru);
      if (pv < 0) begin
        bench_fail($sformatf("tree bits of slice %0d set %0d not known exactly", s, set));
        return;
      end
      v = sb.m[s].choose_victim(st, pv[8:0]);
      if (v == target) return;
      step(owner(set), OP_RD_SHARED, mk_addr(s, set, st.w[v].e.tag), holder(st.w[v].e));
    end
    bench_fail("could not steer the victim");
  endtask

  function int gidx_of(bit [33:0] line, bit kind);
    foreach (sb.gens[g]) begin
      if (sb.gens[g].line == line && sb.gens[g].kind == kind && !sb.gens[g].model_done) return sb.gens[g].gidx;
    end
    return -1;
  endfunction

  task automatic wait_gen(bit [33:0] line, bit kind, int limit = 3000);
    for (int n = 0; n < limit; n++) begin
      if (gidx_of(line, kind) >= 0) return;
      @(posedge core_clk);
    end
    bench_fail($sformatf("no recall message for line %0h", line));
  endtask

  // the eviction that the model started in a set, or -1
  function bit [33:0] evicting(int s, int set, output bit found);
    found = 1'b0;
    foreach (sb.m[s].ctx[rid]) begin
      if (sb.m[s].ctx[rid].kind == 1 && sb.m[s].ctx[rid].state == 0 && sb.m[s].ctx[rid].set == set) begin
        found = 1'b1;
        return sb.m[s].ctx[rid].line;
      end
    end
    return '0;
  endfunction

  function void inject_stale(int gidx, int count);
    bit e;
    void'(sb.owed_of(gidx, e));
    inject_value = {1'b1, !e, gidx[6:0], count[6:0]};
    inject_valid = 1'b1;
    stale_sent++;
  endfunction

  // background traffic for the reset and link tests
  bit bg_run;
  int bg_pool;
  int bg_recall_pct;

  task automatic bg_traffic();
    while (bg_run) begin
      @(posedge core_clk);
      if (core_in_reset) continue;
      for (int p = 0; p < 4; p++) begin
        if (sendq[p].size() < 2 && chance(40)) begin
          int s;
          int set;
          bit [23:0] tag;
          s = urange(0, 3);
          set = 4 * urange(0, 7) + p;
          tag = (chance(bg_recall_pct) ? 24'h800000 : 24'h000000) + 24'(urange(0, bg_pool - 1));
          void'(send(p, random_op(70, 15), line_of(s, set, tag), 6'(urange(0, 63))));
        end
      end
    end
  endtask

  task automatic start_bg(int pool, int recall_pct);
    bg_pool = pool;
    bg_recall_pct = recall_pct;
    bg_run = 1'b1;
    fork
      bg_traffic();
    join_none
  endtask

  task automatic stop_bg();
    bg_run = 1'b0;
    cycles(2);
  endtask

  // after a core reset: requests wait at every port from the first cycle, then a recall
  task automatic post_reset_probe(bit with_recall);
    int c[4];
    bit [33:0] l;
    int last;
    for (int p = 0; p < 4; p++) c[p] = send(p, OP_RD_SHARED, line_of(p, 4 * 9 + p, 24'h000777), 6'(p + 1));
    for (int p = 0; p < 4; p++) wait_chain(c[p]);
    if (with_recall) begin
      void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
      l = line_of(2, 4 * 10 + 2, 24'h800777);
      last = send(2, OP_RD_SHARED, l, 6'd1);
      for (int a = 2; a <= 5; a++) last = send(2, OP_RD_SHARED, l, 6'(a));
      wait_chain(last);
    end
    stop_bg();
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // uniformly random addresses: head-of-line blocking sets the rate
  // Each port also has a hot line in each slice, in a recall region and in a
  // set of its own. A pair of requests from two random agents goes to a hot
  // line once both of the pair before are answered. The first read
  // overflows the pointers, and a second shared read is deferred and
  // replayed, or a second exclusive read is retried. One pair at a time keeps
  // the orders that the scoreboard must try within its limit.
  localparam int HOT_SET = 40;
  int hot_chain[4][4][2];

  function bit hot_idle(int p, int s);
    for (int k = 0; k < 2; k++) if (hot_chain[p][s][k] > 0 && !chain_done[hot_chain[p][s][k]]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic random_traffic(int window, int pool, int recall_pct, int sets, int hot_pct, output int figure);
    int start_rsp;
    int warm;
    warm = 200;
    for (int p = 0; p < 4; p++) for (int s = 0; s < 4; s++) hot_chain[p][s] = '{0, 0};
    for (int n = 0; n < warm + window; n++) begin
      @(posedge core_clk);
      if (n == warm) start_rsp = rsp_count;
      for (int p = 0; p < 4; p++) begin
        if (sendq[p].size() < 3) begin
          int s;
          int set;
          bit [23:0] tag;
          s = urange(0, 3);
          if (hot_pct > 0 && chance(hot_pct) && hot_idle(p, s)) begin
            bit [33:0] hot;
            hot = line_of(s, 4 * HOT_SET + p, 24'h400100);
            hot_chain[p][s][0] = send(p, OP_RD_SHARED, hot, 6'(urange(0, 63)));
            hot_chain[p][s][1] = send(p, chance(70) ? OP_RD_SHARED : OP_RD_EXCL, hot, 6'(urange(0, 63)));
          end else begin
            set = 4 * urange(0, sets - 1) + p;
            if (hot_pct > 0 && set / 4 == HOT_SET) set = 4 * urange(0, HOT_SET - 1) + p;
            tag = (chance(recall_pct) ? 24'h400000 : 24'h000000) + 24'(urange(0, pool - 1));
            void'(send(p, random_op(60, 20), line_of(s, set, tag), 6'(urange(0, 63))));
          end
        end
      end
    end
    figure = (rsp_count - start_rsp) * 1000 / window;
  endtask

  task automatic test_random();
    int f;
    int dummy;
    int overflows;
    int evictions;
    int retries;
    int replays;
    random_traffic(1200, 6, 0, 64, 0, f);
    $display("FIGURE random_responses_per_kcycle %0d", f);
    wait_quiet();

    // back pressure on every ready and credit, recalls, deferrals, joins, stale epochs
    phase("back pressure on every ready and credit, recalls, deferrals, joins, stale epochs");
    void'(cfg_region(1, 2, 1, 22'h100000, 22'h1FFFFF, 1'b1, 1'b1));
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      gap_pct[p] = 30;
      gap_max[p] = 3;
      rsp_ready_pct[p] = (seed % 2 == 0) ? 45 : 75;
    end
    lk_depth = (seed % 2 == 0) ? 2 : 5;
    lk_drain_pct = 60;
    ack_lat_min = 2;
    ack_lat_max = 60;
    join_pct = 60;
    stale_pct = 15;
    excess_pct = 25;
    zero_pct = 10;
    sb = chk.primary();
    overflows = sb.overflows;
    evictions = sb.evictions;
    retries = sb.recall_retries;
    replays = sb.replays;
    random_traffic(1800, 12, 50, 64, 30, dummy);
    wait_quiet();
    $display("bench: stale slots %0d, counts above owed %0d", stale_sent, excess_sent);

    // the second phase must have reached recalls, retries and replays
    sb = chk.primary();
    overflows = sb.overflows - overflows;
    evictions = sb.evictions - evictions;
    retries = sb.recall_retries - retries;
    replays = sb.replays - replays;
    $display("bench: second phase: %0d overflow recalls, %0d evictions, %0d reads retried on a line under recall, %0d replays",
             overflows, evictions, retries, replays);
    if (overflows == 0 || retries == 0 || replays == 0)
      bench_fail("second phase of the random run reached no overflow recall, no retry on a line under recall or no replay");
  endtask

  // --------------------------------------------------------------------------
  // recalls, evictions, deferral and replay, retries of each reason
  // reads deferred on two recalls of one slice, interleaved, from every port
  task automatic defer_burst(int s);
    bit [33:0] la;
    bit [33:0] lb;
    int c;
    int ag[$];
    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    la = line_of(s, 4 * 21 + s, 24'h800d00);
    lb = line_of(s, 4 * 22 + s, 24'h800d01);
    ag = '{1, 2, 3, 4};
    readers(la, ag);
    readers(lb, ag);
    wait_quiet();
    ack_hold = 1'b1;
    c = send(s, OP_RD_SHARED, la, 6'd5);
    c = send(s, OP_RD_SHARED, lb, 6'd5);
    cycles(30);
    for (int k = 0; k < 6; k++) c = send(k % 4, OP_RD_SHARED, (k % 2 == 1) ? lb : la, 6'(6 + k));
    cycles(40);
    ack_hold = 1'b0;
    wait_quiet();
  endtask

  task automatic test_recall();
    bit [33:0] l;
    bit [33:0] v;
    bit found;
    int c;
    int c2;
    int last;
    int s;
    int set;
    int ag[$];

    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();

    // overflow in a recall region: the victim slot rotates 1, 2, 3, 0
    phase("overflow in a recall region: the victim slot rotates 1, 2, 3, 0");
    l = line_of(1, 4 * 1 + 1, 24'h800010);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    step(1, OP_RD_SHARED, l, 3);
    for (int a = 5; a <= 9; a++) step(1, OP_RD_SHARED, l, a);
    step(1, OP_EVICT, l, 9);
    step(1, OP_RD_SHARED, l, 10);
    step(1, OP_RD_EXCL, l, 11);

    // every way busy: overflows in all ten ways, then a miss
    phase("every way busy: overflows in all ten ways, then a miss");
    s = 3;
    set = 4 * 5 + 1;
    for (int w = 0; w < WAYS; w++) begin
      ag = '{1, 2, 3, 4};
      readers(line_of(s, set, 24'h800400 + 24'(w)), ag);
    end
    ack_hold = 1'b1;
    for (int w = 0; w < WAYS; w++) c = send(1, OP_RD_SHARED, line_of(s, set, 24'h800400 + 24'(w)), 6'd9);
    cycles(60);
    c = send(1, OP_RD_SHARED, line_of(s, set, 24'h800500), 6'd9, 1'b0, 1'b1);
    wait_chain(c);
    c = send(1, OP_RD_EXCL, line_of(s, set, 24'h800400), 6'd9, 1'b0, 1'b1);
    wait_chain(c);
    ack_hold = 1'b0;
    wait_quiet();

    // 17 overflows in one slice wait in their contexts, 32 fill every index
    phase("17 overflows in one slice wait in their contexts, 32 fill every index");
    s = 0;
    for (int j = 0; j < 33; j++) begin
      ag = '{1, 2, 3, 4};
      readers(line_of(s, 4 * j, 24'h800600), ag);
    end
    ack_hold = 1'b1;
    for (int j = 0; j < 17; j++) c = send(0, OP_RD_SHARED, line_of(s, 4 * j, 24'h800600), 6'd10);
    cycles(120);
    if (sb.inflight_slice[0] != 17) bench_fail($sformatf("17 overflows in slice 0, %0d recalls started", sb.inflight_slice[0]));
    for (int j = 17; j < 32; j++) c = send(0, OP_RD_SHARED, line_of(s, 4 * j, 24'h800600), 6'd10);
    cycles(120);
    if (sb.inflight_slice[0] != 32) bench_fail($sformatf("32 overflows in slice 0, %0d recalls started", sb.inflight_slice[0]));
    c = send(0, OP_RD_SHARED, line_of(s, 4 * 32, 24'h800600), 6'd10, 1'b0, 1'b1);
    wait_chain(c);
    if (chain_rsp[c][63:60] != RSP_RETRY || chain_rsp[c][1:0] != 2'd1) bench_fail("33rd overflow not retried for want of an index");
    // two reads deferred on one recall, then that recall completes first
    phase("two reads deferred on one recall, then that recall completes first");
    c = send(0, OP_RD_SHARED, line_of(s, 0, 24'h800600), 6'd11);
    c = send(0, OP_RD_SHARED, line_of(s, 0, 24'h800600), 6'd12);
    c = send(0, OP_RD_SHARED, line_of(s, 4 * 32, 24'h800600), 6'd13);
    cycles(40);
    ack_release[line_of(s, 0, 24'h800600)] = 1'b1;
    cycles(300);
    ack_hold = 1'b0;
    ack_release.delete();
    wait_quiet();

    // 16 deferred places: the 17th read is retried
    phase("16 deferred places: the 17th read is retried, in every slice");
    for (int k2 = 0; k2 < 4; k2++) begin
      int q;
      q = (k2 + 1) % 4;
      l = line_of(q, 4 * 6 + q, 24'h800700);
      ag = '{1, 2, 3, 4};
      readers(l, ag);
      ack_hold = 1'b1;
      c = send(q, OP_RD_SHARED, l, 6'd5);
      cycles(30);
      for (int k = 0; k < 16; k++) c = send(q, OP_RD_SHARED, l, 6'((k % 3 == 0) ? 1 : 2 + (k % 3)));
      cycles(60);
      c = send(q, OP_RD_SHARED, l, 6'd3, 1'b0, 1'b1);
      wait_chain(c);
      if (chain_rsp[c][63:60] != RSP_RETRY || chain_rsp[c][1:0] != 2'd2)
        bench_fail($sformatf("slice %0d: 17th deferred read not retried for want of a place", q));
      ack_hold = 1'b0;
      wait_quiet();
    end

    // a set of ten ways: pointer, coarse and exclusive victims, deferral order
    phase("a set of ten ways: pointer, coarse and exclusive victims, deferral order");
    s = 2;
    set = 4 * 2 + 2;
    for (int w = 0; w < WAYS; w++) begin
      bit [33:0] a;
      a = line_of(s, set, 24'h000200 + 24'(w));
      if (w == 3) begin
        ag = '{20, 21, 22};
        readers(a, ag);
      end else if (w == 5) begin
        step(2, OP_RD_EXCL, a, 25);
      end else if (w == 6) begin
        ag = '{30, 34, 38, 42, 46, 63};
        readers(a, ag);
      end else begin
        step(2, OP_RD_SHARED, a, 40 + w);
      end
    end
    foreach (ag[k]) ag[k] = ag[k];
    begin
      int targets[3] = '{3, 6, 5};
      for (int r = 0; r < 3; r++) begin
        bit [33:0] miss;
        make_victim(s, set, targets[r]);
        wait_quiet();
        ack_hold = 1'b1;
        // the miss is resent until it is granted, which also releases its reservation of the set
        miss = line_of(s, set, 24'h000300 + 24'(r));
        c = send(2, OP_RD_SHARED, miss, 6'd50);
        found = 1'b0;
        for (int n = 0; n < 400 && !found; n++) begin
          @(posedge core_clk);
          v = evicting(s, set, found);
        end
        cycles(4);
        if (!found) begin
          bench_fail("no eviction started");
        end else begin
          // reads that meet the line under eviction replay in order
          c2 = send(2, OP_RD_SHARED, v, 6'd51);
          c2 = send(2, OP_RD_SHARED, v, 6'd52);
          c2 = send(2, OP_RD_SHARED, v, 6'd53);
          c2 = send(2, OP_RD_EXCL, v, 6'd54, 1'b0, 1'b1);
          c2 = send(2, OP_EVICT, v, 6'd55, 1'b0, 1'b1);
          c2 = send(2, OP_RD_SHARED, line_of(s, set, 24'h000310), 6'd56, 1'b0, 1'b1);
          wait_chain(c2);
          cycles(30);
          ack_hold = 1'b0;
        end
        wait_quiet();
      end
    end

    // deferred reads of two recalls in slices 2 and 3
    phase("deferred reads of two recalls in slices 2 and 3");
    defer_burst(2);
    defer_burst(3);

    // the engine takes one deferred read a cycle, so slices that defer at
    // the same time wait for it with full queues
    phase("deferred reads in all four slices at once");
    defer_all();

    phase("replay order of two deferred places set by the age of each, in every slice");
    for (int k = 0; k < 4; k++) defer_age(k, (k + 1) % 4);
  endtask

  // Slice s defers a read of a sharer in place 0 and then a read of a new
  // agent in place 1. Replayed in that order the first is granted with the
  // entry unchanged and the second overflows, while the other order would
  // defer the sharer again behind a new recall. Meanwhile slice q defers a
  // read and replays it, which leaves its place 0 free while the deferred
  // lane last carried slice q, so that the lowest free place that the lane
  // offers is the number of the older place of slice s.
  task automatic defer_age(int s, int q);
    bit [33:0] ls;
    bit [33:0] lq;
    int c;
    int first;
    int ag[$];
    ls = line_of(s, 4 * 25 + s, 24'h800D20);
    lq = line_of(q, 4 * 25 + q, 24'h800D21);
    ag = '{1, 2, 3, 4};
    readers(ls, ag);
    readers(lq, ag);
    wait_quiet();
    ack_hold = 1'b1;
    c = send(s, OP_RD_SHARED, ls, 6'd5);
    c = send(q, OP_RD_SHARED, lq, 6'd5);
    cycles(40);
    first = send(s, OP_RD_SHARED, ls, 6'd1);
    cycles(20);
    c = send(s, OP_RD_SHARED, ls, 6'd6);
    cycles(20);
    c = send(q, OP_RD_SHARED, lq, 6'd1);
    cycles(20);
    ack_release[lq] = 1'b1;
    cycles(120);
    ack_release[ls] = 1'b1;
    wait_chain(first);
    if (chain_rsp[first][63:60] != RSP_GRANT_S || chain_rsp[first][30:28] != 3'd4 || chain_rsp[first][21:16] != 6'd3)
      bench_fail($sformatf("slice %0d: first deferred read answered %016h, expected a grant of the entry with agent 3 in slot 2", s, chain_rsp[first]));
    ack_hold = 1'b0;
    ack_release.delete();
    wait_quiet();
  endtask

  task automatic defer_all();
    bit [33:0] lines[4];
    int c;
    int more[2] = '{2, 3};
    for (int s = 0; s < 4; s++) begin
      lines[s] = line_of(s, 4 * 24 + s, 24'h800d10);
      for (int a = 1; a <= 4; a++) c = send(s, OP_RD_SHARED, lines[s], 6'(a));
    end
    wait_quiet();
    ack_hold = 1'b1;
    for (int s = 0; s < 4; s++) c = send(s, OP_RD_SHARED, lines[s], 6'd5);
    cycles(40);

    // sharers that the recall keeps, so that every replay is granted; slice
    // 3 takes 14 places, so that its replays fill the engine's queue
    for (int k = 0; k < 14; k++) begin
      for (int s = 0; s < 4; s++) if (k < 8 || s == 3) c = send(s, OP_RD_SHARED, lines[s], 6'((k % 3 == 0) ? 1 : 2 + (k % 3)));
    end
    cycles(60);

    // then slice 2 alone and slices 0 and 1 after it, so that places of the
    // same number are taken in a different order in each slice
    for (int k = 0; k < 4; k++) c = send(2, OP_RD_SHARED, lines[2], 6'((k % 3 == 0) ? 1 : 2 + (k % 3)));
    cycles(30);
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < more[s]; k++) c = send(s, OP_RD_SHARED, lines[s], 6'((k % 3 == 0) ? 1 : 2 + (k % 3)));
    end
    cycles(60);

    // responses held at every port stall the slices, so that the
    // completions and replays for each slice queue up in the engine
    for (int p = 0; p < 4; p++) hold_ready[p] = 1'b1;
    ack_hold = 1'b0;
    cycles(120);
    for (int p = 0; p < 4; p++) hold_ready[p] = 1'b0;
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // error correction by injection
  task automatic inject(int p, int s, int way, int b1, int b2, bit two);
    int c;
    wait_quiet();
    c = cfg_inject(p, s, way, b1, b2, two);
    wait_chain(c);
    cycles(6);
  endtask

  task automatic counters(int p, int s);
    int c;
    cycles(6);
    c = cfg_counters(p, s);
    wait_chain(c);
    cycles(6);
  endtask

  task automatic test_ecc();
    bit [33:0] a;
    bit [33:0] b;
    bit [33:0] cc;
    bit [33:0] d;
    int s;
    int set;
    int p;
    int ch[4];
    int ag[$];
    s = 3;
    set = 4 * 3 + 1;
    p = 1;

    // the bench's own encoder against the flip arithmetic
    phase("the bench's own encoder against the flip arithmetic");
    begin
      bit [56:0] data;
      bit [63:0] w;
      data = 57'h1234_5678_9ABC_DE ^ 57'(seed);
      w = ecc_encode(data);
      if (^w !== 1'b0) bench_fail("bench encoder: overall parity");
      if (ecc_class(64'h1) != 1 || ecc_class(64'h3) != 2 || ecc_class(64'h8000_0000_0000_0001) != 2) bench_fail("bench decoder classes");
    end

    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    a = line_of(s, set, 24'h800100);
    b = line_of(s, set, 24'h800101);
    cc = line_of(s, set, 24'h800102);
    d = line_of(s, set, 24'h800103);
    ag = '{1, 2};
    readers(a, ag);
    step_iso(p, OP_RD_SHARED, b, 3);
    step_iso(p, OP_RD_EXCL, cc, 4);

    // single errors in a data bit, a check bit and the overall parity bit
    phase("single errors in a data bit, a check bit and the overall parity bit");
    inject(p, s, 1, 5, 0, 1'b0);
    step_iso(p, OP_RD_SHARED, a, 1);
    step_iso(p, OP_RD_SHARED, b, 3);
    counters(p, s);
    inject(p, s, 1, 4, 0, 1'b0);
    step_iso(p, OP_RD_SHARED, a, 1);
    step_iso(p, OP_RD_SHARED, b, 3);
    inject(p, s, 0, 0, 0, 1'b0);
    step_iso(p, OP_RD_SHARED, b, 3);
    step_iso(p, OP_RD_SHARED, a, 1);
    counters(p, s);

    // one bit named twice in one injection
    phase("an injection that names one bit twice inverts it once");
    inject(p, s, 1, 17, 17, 1'b1);
    step_iso(p, OP_RD_SHARED, a, 1);
    step_iso(p, OP_RD_SHARED, b, 3);
    counters(p, s);
    inject(p, s, 2, 0, 0, 1'b1);
    step_iso(p, OP_RD_SHARED, b, 3);
    step_iso(p, OP_RD_EXCL, cc, 4);
    counters(p, s);

    // a single error read by back-to-back lookups of one set is counted once
    phase("a single error read by back-to-back lookups of one set is counted once");
    inject(p, s, 0, 20, 0, 1'b0);
    step_iso(p, OP_RD_SHARED, b, 3);
    for (int q = 0; q < 4; q++) ch[q] = send(q, OP_RD_SHARED, a, 6'd1);
    for (int q = 0; q < 4; q++) wait_chain(ch[q]);
    counters(p, s);

    // a double error: the way never matches and stays until reset
    phase("a double error: the way never matches and stays until reset");
    inject(p, s, 2, 10, 40, 1'b1);
    step_iso(p, OP_RD_SHARED, a, 1);
    step_iso(p, OP_RD_EXCL, cc, 4);
    step_iso(p, OP_RD_SHARED, a, 9);
    step_iso(p, OP_RD_SHARED, d, 5);
    step_iso(p, OP_EVICT, d, 5);
    step_iso(p, OP_RD_SHARED, b, 3);
    step_iso(p, OP_RD_SHARED, cc, 4);
    counters(p, s);

    // a double error then two back-to-back lookups of the set
    phase("a double error then two back-to-back lookups of the set");
    for (int q = 0; q < 4; q++) ch[q] = send(q, OP_RD_SHARED, b, 6'd3);
    for (int q = 0; q < 4; q++) wait_chain(ch[q]);
    counters(p, s);

    // a completion into a set with an uncorrectable way, with a deferred read
    phase("a completion into a set with an uncorrectable way, with a deferred read");
    ag = '{1, 9, 2, 6};
    readers(a, ag);
    wait_quiet();
    ack_hold = 1'b1;
    ch[0] = send(p, OP_RD_SHARED, a, 6'd7, 1'b1);
    cycles(30);
    ch[1] = send(p, OP_RD_SHARED, a, 6'd8, 1'b1);
    cycles(30);
    step_iso(p, OP_RD_SHARED, b, 12);
    step_iso(p, OP_RD_EXCL, d, 13);
    ack_hold = 1'b0;
    wait_quiet();
    counters(p, s);

    // the completion's own way is uncorrectable
    phase("the completion's own way is uncorrectable");
    set = 4 * 7 + 1;
    a = line_of(s, set, 24'h800200);
    b = line_of(s, set, 24'h800201);
    ag = '{1, 2, 3, 4};
    readers(a, ag);
    step_iso(p, OP_RD_SHARED, b, 5);
    wait_quiet();
    ack_hold = 1'b1;
    ch[0] = send(p, OP_RD_SHARED, a, 6'd8, 1'b1);
    cycles(30);
    ch[1] = send(p, OP_RD_SHARED, a, 6'd9, 1'b1);
    ch[2] = send(p, OP_RD_SHARED, a, 6'd10, 1'b1);
    cycles(40);
    begin
      int c;
      c = cfg_inject(p, s, 0, 7, 33, 1'b1);
      wait_chain(c);
      cycles(6);
    end
    step_iso(p, OP_RD_SHARED, b, 5);
    step_iso(p, OP_RD_SHARED, b, 5);
    ack_hold = 1'b0;
    wait_quiet();
    step_iso(p, OP_RD_SHARED, a, 1);
    counters(p, s);

    // an eviction whose victim way turns uncorrectable while it is in flight
    phase("an eviction whose victim way turns uncorrectable while it is in flight");
    set = 4 * 11 + 1;
    for (int w = 0; w < WAYS; w++) step_iso(p, OP_RD_SHARED, line_of(s, set, 24'h000900 + 24'(w)), 20 + w);
    make_victim(s, set, 4);
    wait_quiet();
    ack_hold = 1'b1;
    ch[0] = send(p, OP_RD_SHARED, line_of(s, set, 24'h000950), 6'd30, 1'b1, 1'b1);
    wait_chain(ch[0]);
    cycles(10);
    begin
      int c;
      c = cfg_inject(p, s, 4, 50, 51, 1'b1);
      wait_chain(c);
      cycles(6);
    end
    step_iso(p, OP_RD_SHARED, line_of(s, set, 24'h000900), 20);
    ack_hold = 1'b0;
    wait_quiet();
    step_iso(p, OP_RD_SHARED, line_of(s, set, 24'h000950), 30);
    counters(p, s);

    // An injection lands with the row write of the lookup after the packet.
    // A lookup of the same set right behind that one takes the clean row
    // from the forward register and writes it back, so the flip is lost
    // unread and nothing is counted. The answers and the counters show that
    // the forward took place.
    phase("an injection landed by a lookup whose set is read again at once from the forward register");
    for (int q = 0; q < 4; q++) begin
      bit [33:0] x;
      bit [33:0] y;
      int c;
      int corrected;
      int uncorrectable;
      set = 4 * 15 + 1;
      x = line_of(q, set, 24'h800F00);
      y = line_of(q, set, 24'h800F01);
      step_iso(p, OP_RD_SHARED, x, 1);
      step_iso(p, OP_RD_SHARED, y, 2);
      wait_quiet();
      c = cfg_counters(p, q);
      wait_chain(c);
      corrected = int'(chain_rsp[c][33:18]);
      uncorrectable = int'(chain_rsp[c][17:2]);
      cycles(6);

      // a double error in the way of x, landed by a read of y
      inject(p, q, 0, 3, 30, 1'b1);
      void'(send(p, OP_RD_SHARED, y, 6'd2, 1'b1));
      c = send(p, OP_RD_SHARED, x, 6'd1);
      wait_chain(c);
      if (chain_rsp[c][63:60] != RSP_GRANT_S)
        bench_fail($sformatf("slice %0d: read right behind the landing lookup answered %016h, expected a grant from the forwarded row", q, chain_rsp[c]));
      cycles(6);
      step_iso(p, OP_RD_SHARED, x, 1);

      // a single error in the way of y, landed by a read of x
      inject(p, q, 1, 9, 0, 1'b0);
      void'(send(p, OP_RD_SHARED, x, 6'd1, 1'b1));
      c = send(p, OP_RD_SHARED, y, 6'd2);
      wait_chain(c);
      cycles(6);
      step_iso(p, OP_RD_SHARED, y, 2);
      c = cfg_counters(p, q);
      wait_chain(c);
      if (int'(chain_rsp[c][33:18]) != corrected || int'(chain_rsp[c][17:2]) != uncorrectable)
        bench_fail($sformatf("slice %0d: counters %0d and %0d after flips that the forward overwrote, %0d and %0d before",
                             q, chain_rsp[c][33:18], chain_rsp[c][17:2], corrected, uncorrectable));
      cycles(6);
    end

    // double errors whose bits are two apart, in slices 3 and 1
    phase("double errors whose bits are two apart");
    for (int k = 0; k < 2; k++) begin
      int si;
      si = (k == 0) ? 3 : 1;
      set = 4 * 13 + 1;
      step_iso(p, OP_RD_SHARED, line_of(si, set, 24'h000C00), 21);
      step_iso(p, OP_RD_SHARED, line_of(si, set, 24'h000C01), 22);
      inject(p, si, 1, 6, 4, 1'b1);
      step_iso(p, OP_RD_SHARED, line_of(si, set, 24'h000C00), 21);
      step_iso(p, OP_RD_SHARED, line_of(si, set, 24'h000C01), 22);
      counters(p, si);
    end
    counters(0, 0);

    // every bit of every way, in all four slices at once
    phase("single errors at every bit of every way, double errors, in all four slices");
    wait_quiet();
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b1;
    fork
      ecc_sweep_slice(0);
      ecc_sweep_slice(1);
      ecc_sweep_slice(2);
      ecc_sweep_slice(3);
    join
    wait_quiet();
    phase("coarse vectors in every way of all four slices");
    fork
      coarse_sweep_slice(0);
      coarse_sweep_slice(1);
      coarse_sweep_slice(2);
      coarse_sweep_slice(3);
    join
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // every bit of every way of a set, one slice on each port
  // The lookup after an injection lands it and the one after the next
  // injection reads and corrects it, so each hit checks the bit before. The
  // lines of the pointer ways lie in a recall region, so that an overflow at
  // the end of each way shows its victim slot, which no image carries.
  task automatic ecc_sweep_slice(int s);
    int set;
    int c;
    bit [33:0] a[WAYS];
    int pairs[7][2] = '{'{0, 1}, '{0, 2}, '{0, 4}, '{0, 8}, '{0, 16}, '{0, 32}, '{62, 61}};
    set = 77;
    for (int w = 0; w < WAYS; w++) begin
      a[w] = line_of(s, set, 24'h800E00 + 24'(w));
      for (int k = 0; k < 4; k++) c = send(s, OP_RD_SHARED, a[w], 6'((7 * w + 13 * k + s) % 64 == 63 ? 62 : (7 * w + 13 * k + s) % 64));
    end
    wait_chain(c);
    for (int w = 0; w < WAYS; w++) begin
      bit [5:0] sharer;
      sharer = 6'((7 * w + s) % 64 == 63 ? 62 : (7 * w + s) % 64);
      for (int b = 0; b < 64; b++) begin
        void'(cfg_inject(s, s, w, b, 0, 1'b0));
        c = send(s, OP_RD_SHARED, a[w], sharer, 1'b1);
      end
      // A lookup right behind the last one would take its row from the
      // forward register and write over the flip unread, so a counter read
      // goes between.
      void'(cfg_counters(s, s));
      c = send(s, OP_RD_SHARED, a[w], sharer, 1'b1);
      wait_chain(c);
      c = send(s, OP_RD_SHARED, a[w], 6'd63);
      wait_chain(c);
      c = send(s, OP_RD_SHARED, a[w], sharer, 1'b1);
      wait_chain(c);
    end
    c = cfg_counters(s, s);
    wait_chain(c);

    // double errors: the way matches nothing until the same two bits are
    // flipped back by the write of the lookup that finds it uncorrectable
    for (int w = 0; w < WAYS; w++) begin
      bit [5:0] sharer;
      sharer = 6'((7 * w + s) % 64 == 63 ? 62 : (7 * w + s) % 64);
      for (int k = 0; k < 7; k++) begin
        int b1;
        int b2;
        b1 = (pairs[k][0] + w) % 64;
        b2 = (pairs[k][1] + w) % 64;
        void'(cfg_inject(s, s, w, b1, b2, 1'b1));
        c = send(s, OP_RD_SHARED, a[w], sharer, 1'b1);
        void'(cfg_inject(s, s, w, b1, b2, 1'b1));
        c = send(s, OP_RD_SHARED, a[w], sharer, 1'b1);
        if (k == 3) begin
          wait_chain(c);
          if (chain_rsp[c][63:60] != RSP_ERROR || chain_rsp[c][1:0] != 2'd0)
            bench_fail($sformatf("slice %0d way %0d: double error at bits %0d and %0d answered %016h", s, w, b1, b2, chain_rsp[c]));
        end
      end
      void'(cfg_counters(s, s));
      c = send(s, OP_RD_SHARED, a[w], sharer, 1'b1);
    end
    wait_chain(c);
    c = cfg_counters(s, s);
    wait_chain(c);
  endtask

  // coarse vectors in every way: each read of a new group adds its bit
  task automatic coarse_sweep_slice(int s);
    int set;
    int c;
    bit [33:0] a;
    set = 78;
    for (int w = 0; w < WAYS; w++) begin
      a = line_of(s, set, 24'h000E80 + 24'(w));
      for (int g = 0; g < 5; g++) c = send(s, OP_RD_SHARED, a, 6'(4 * ((g + w) % 16) + (g + s) % 4));
    end
    for (int k = 5; k < 16; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        a = line_of(s, set, 24'h000E80 + 24'(w));
        c = send(s, OP_RD_SHARED, a, 6'(4 * ((k + w) % 16) + (k + w) % 4));
      end
    end
    for (int w = 0; w < WAYS; w++) c = send(s, OP_RD_SHARED, line_of(s, set, 24'h000E80 + 24'(w)), 6'(4 * w));
    wait_chain(c);
  endtask

  // --------------------------------------------------------------------------
  // resets
  task automatic test_resets();
    real len;
    int c;
    bit [33:0] l;
    int ag[$];

    // link reset alone in mid-traffic: every recall in flight is sent again
    phase("link reset alone in mid-traffic: every recall in flight is sent again");
    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    start_bg(4, 60);
    ack_lat_min = 20;
    ack_lat_max = 80;
    cycles(urange(150, 250));
    link_reset_pulse(min_reset_ns + real'(urange(0, 20)));
    cycles(200);
    stop_bg();
    wait_quiet();
    ack_lat_min = 4;
    ack_lat_max = 20;

    // sweep a link reset over the cycles of the acknowledgment crossing
    phase("sweep a link reset over the cycles of the acknowledgment crossing");
    l = line_of(3, 4 * 13 + 3, 24'h800b00);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    for (int k = 0; k < 8; k++) begin
      int f;
      ack_lat_min = 2;
      ack_lat_max = 2;
      f = flit_count;
      c = send(3, OP_RD_SHARED, l, 6'(10 + k));
      while (flit_count == f) @(posedge link_clk);
      repeat (k) @(posedge link_clk);
      link_reset_pulse(min_reset_ns);
      wait_chain(c);
      wait_quiet();
    end

    // sweep a link reset over the recall message crossing
    phase("sweep a link reset over the recall message crossing");
    for (int k = 0; k < 8; k++) begin
      int m;
      m = msg_count;
      c = send(3, OP_RD_SHARED, l, 6'(20 + k));
      while (!(sb.outstanding() > 0 && cur_item[3].chain == c && !presented[3])) @(posedge core_clk);
      cycles(4 + k);
      link_reset_pulse(min_reset_ns);
      wait_chain(c);
      wait_quiet();
    end
    ack_lat_min = 4;
    ack_lat_max = 20;

    // link reset between the second and third acknowledgment of a four-pointer eviction
    phase("link reset between the second and third acknowledgment of a four-pointer eviction");
    begin
      int s;
      int set;
      bit [33:0] v;
      bit found;
      int gi;
      s = 1;
      set = 4 * 12 + 1;
      join_pct = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (w == 2) begin
          ag = '{3, 17, 40, 62};
          readers(line_of(s, set, 24'h000a00 + 24'(w)), ag);
        end else begin
          step(1, OP_RD_SHARED, line_of(s, set, 24'h000a00 + 24'(w)), 5);
        end
      end
      make_victim(s, set, 2);
      wait_quiet();
      ack_hold = 1'b1;
      ack_budget = 0;
      c = send(1, OP_RD_SHARED, line_of(s, set, 24'h000a50), 6'd8, 1'b0, 1'b1);
      wait_chain(c);
      cycles(4);
      v = evicting(s, set, found);
      // resent later so that the reservation of the set is released
      void'(send(1, OP_RD_SHARED, line_of(s, set, 24'h000a50), 6'd8));
      c = send(1, OP_RD_SHARED, v, 6'd9);
      wait_gen(v, 1'b1);
      cycles(40);
      ack_budget = 2;
      cycles(60);
      link_reset_pulse(min_reset_ns);
      wait_link_up();
      cycles(80);
      gi = gidx_of(v, 1'b1);
      if (gi >= 0) inject_stale(gi, 4);
      cycles(120);
      if (chain_done[c]) bench_fail("read deferred on an eviction answered before the acknowledgments of its new epoch");
      ack_hold = 1'b0;
      join_pct = 50;
      wait_quiet();
    end

    // sweep a core reset over the recall message crossing
    phase("sweep a core reset over the recall message crossing");
    for (int k = 0; k < 8; k++) begin
      void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
      ag = '{1, 2, 3, 4};
      readers(l, ag);
      wait_quiet();
      c = send(3, OP_RD_SHARED, l, 6'(30 + k));
      while (!(cur_item[3].chain == c && !presented[3])) @(posedge core_clk);
      cycles(3 + k);
      if (k % 2 == 0) core_reset_pulse(min_reset_ns);
      else both_reset_pulse(min_reset_ns);
      wait_ready();
      cycles(10);
    end
    post_reset_probe(1'b1);
    // both resets at their minimum length from a random state, together and alone
    phase("both resets at their minimum length from a random state, together and alone");
    start_bg(4, 60);
    cycles(urange(150, 250));
    both_reset_pulse(min_reset_ns);
    stop_bg();
    post_reset_probe(1'b1);
    start_bg(4, 60);
    cycles(urange(150, 250));
    core_reset_pulse(min_reset_ns);
    stop_bg();
    post_reset_probe(1'b1);
    start_bg(4, 60);
    cycles(urange(150, 250));
    link_reset_pulse(min_reset_ns);
    cycles(100);
    stop_bg();
    wait_quiet();
    // core reset alone in mid-traffic, then an access in the first cycle after it
    phase("core reset alone in mid-traffic, then an access in the first cycle after it");
    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    start_bg(4, 40);
    cycles(urange(150, 250));
    len = min_reset_ns + real'(urange(0, 20));
    core_reset_pulse(len);
    post_reset_probe(1'b1);
    stop_bg();
    wait_quiet();

    // region registers written by every operation and cleared by a core reset
    phase("region registers written by every operation and cleared by a core reset");
    begin
      bit [63:0] d;
      void'(cfg_region(0, 0, 5, 22'h3A0000, 22'h3A0FFF, 1'b1, 1'b1));
      d = cfg_word(0, 3'd1);
      d[56:54] = 3'd6;
      d[51:30] = 22'h3FFFFF;
      c = send_raw(0, d);
      wait_chain(c);
      wait_quiet();
      l = line_of(1, 4 * 20 + 1, 24'hE80010);
      ag = '{1, 2, 3, 4};
      readers(l, ag);
      step(1, OP_RD_SHARED, l, 5);
      wait_quiet();
      core_reset_pulse(min_reset_ns);
      wait_ready();
      wait_link_up();
      d = cfg_word(0, 3'd0);
      d[56:54] = 3'd6;
      d[53] = 1'b1;
      d[52] = 1'b1;
      d[51:30] = 22'h000000;
      c = send_raw(0, d);
      wait_chain(c);
      wait_quiet();
      l = line_of(2, 4 * 20 + 2, 24'h000400);
      readers(l, ag);
      step(2, OP_RD_SHARED, l, 5);
      wait_quiet();
    end

    phase("tree bits of every set cleared by a warm core reset");
    warm_tree_reset();
  endtask

  // --------------------------------------------------------------------------
  // Tree bits after a warm core reset, in every set of every slice
  // Before the reset each set grants the even way of one pair, which sets the
  // pair's leaf bit. After it the two ways of the pair are made valid by
  // injected flips alone, so that no grant writes the leaf again, and the
  // other eight ways are filled and hit until the tree leads to the pair. The
  // miss that follows must evict the even way, which a cleared leaf names.
  // Set j tests pair j % 5, so every leaf is tested in a fifth of the sets.
  localparam bit [23:0] WARM_BASE = 24'h0D0000;

  int        warm_step[4][256];
  int        warm_chain[4][256];
  longint    warm_wait[4][256];
  int        warm_resends;

  function bit [33:0] warm_line(int s, int set, int n);
    return line_of(s, set, WARM_BASE + 24'(n));
  endfunction

  // the miss of set j: first sent, resent after each retry, done with the grant
  function void warm_answer(int s, int j, bit [63:0] r);
    int pair;
    pair = j % 5;
    if (r[63:60] == RSP_RETRY && r[1:0] == 2'd3) begin
      warm_wait[s][j] = cyc + 40;
      warm_resends++;
    end else if (r[63:60] != RSP_GRANT_S) begin
      bench_fail($sformatf("slice %0d set %0d: miss in the full set after the warm reset answered %016h", s, j, r));
      warm_step[s][j] = 2;
    end else begin
      if (int'(r[3:0]) != 2 * pair)
        bench_fail($sformatf("slice %0d set %0d: eviction after the warm reset took way %0d, a cleared tree names way %0d", s, j, r[3:0], 2 * pair));
      warm_step[s][j] = 2;
    end
  endfunction

  task automatic warm_tree_reset();
    entry_t forged[2];
    int flips[2][4];
    int finished;
    int active[4][$];
    int next_set[4];
    longint start;

    // Entries with a pattern of four flips, found from the encoder, valid
    // and shared by agent 0. The first two flips alone are uncorrectable,
    // so the way stays as it is written until the second two complete it.
    forged[0] = '0;
    forged[0].tag = 24'd24;
    forged[0].state = 2'd1;
    forged[0].count = 3'd1;
    forged[1] = forged[0];
    forged[1].tag = 24'd36;
    for (int v = 0; v < 2; v++) begin
      bit [63:0] pattern;
      int n;
      pattern = ecc_encode(forged[v]);
      n = 4;
      for (int b = 0; b < 64; b++) begin
        if (pattern[b]) begin
          n--;
          if (n >= 0) flips[v][n] = b;
        end
      end
      if ($countones(pattern) != 4 || ecc_class(pattern) != 0 || ecc_read('0, pattern) != forged[v] ||
          ecc_class((64'd1 << flips[v][0]) | (64'd1 << flips[v][1])) != 2)
        bench_fail($sformatf("forged entry %0d: pattern %016h is not four flips whose first two are uncorrectable", v, pattern));
    end
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b1;

    // a clean directory, then the even way of each set's pair granted
    core_reset_pulse(min_reset_ns);
    wait_ready();
    wait_link_up();
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < SETS; j++) begin
        for (int w = 0; w <= 2 * (j % 5); w++) void'(send(s, OP_RD_SHARED, warm_line(s, j, w), 6'(1 + s)));
      end
    end
    wait_quiet(20000);
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < SETS; j++) begin
        int pl;
        int leaf;
        pl = single_plru(sb.m[s].sets[j].plru);
        leaf = (j % 5 < 4) ? 4 + j % 5 : 8;
        if (pl < 0 || !pl[leaf]) bench_fail($sformatf("slice %0d set %0d: leaf %0d of the tree is not set before the warm reset", s, j, leaf));
      end
    end

    // the warm reset, then the pair of each set forged by injection
    core_reset_pulse(min_reset_ns);
    wait_ready();
    wait_link_up();
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < SETS; j++) begin
        for (int v = 0; v < 2; v++) begin
          for (int k = 0; k < 4; k += 2) begin
            void'(cfg_inject(s, s, 2 * (j % 5) + v, flips[v][k], flips[v][k + 1], 1'b1));
            void'(send(s, OP_EVICT, warm_line(s, j, 16), 6'(1 + s), 1'b1));
          end
        end
      end
    end
    wait_quiet(20000);

    // the other eight ways filled, then hits that lead the tree to the pair
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < SETS; j++) begin
        int pair;
        int a;
        int b;
        pair = j % 5;
        // the first read of the set lands no flip, so it is marked isolated
        for (int w = 0; w < WAYS; w++) begin
          if (w / 2 != pair) void'(send(s, OP_RD_SHARED, warm_line(s, j, w), 6'(1 + s), w == ((pair == 0) ? 2 : 0)));
        end
        if (pair < 4) begin
          a = pair / 2;
          b = pair % 2;
          void'(send(s, OP_RD_SHARED, warm_line(s, j, 4 * a + 2 * (1 - b)), 6'(1 + s)));
          void'(send(s, OP_RD_SHARED, warm_line(s, j, 4 * (1 - a)), 6'(1 + s)));
          void'(send(s, OP_RD_SHARED, warm_line(s, j, 8), 6'(1 + s)));
        end
      end
    end
    wait_quiet(20000);
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < SETS; j++) begin
        int pl;
        set_t st;
        st = sb.m[s].sets[j];
        pl = single_plru(st.plru);
        if (pl < 0 || sb.m[s].choose_victim(st, pl[8:0]) != 2 * (j % 5))
          bench_fail($sformatf("slice %0d set %0d: the tree was not led to way %0d", s, j, 2 * (j % 5)));
      end
    end

    // a miss in every set, resent after each retry until the eviction is over
    finished = 0;
    warm_resends = 0;
    start = cyc;
    for (int s = 0; s < 4; s++) next_set[s] = 0;
    while (finished < 4 * SETS) begin
      @(posedge core_clk);
      if (cyc - start > 12000) begin
        bench_fail($sformatf("evictions after the warm reset stalled with %0d of %0d sets done", finished, 4 * SETS));
        break;
      end
      for (int s = 0; s < 4; s++) begin
        if (active[s].size() < 24 && next_set[s] < SETS) begin
          warm_step[s][next_set[s]] = 0;
          warm_wait[s][next_set[s]] = 0;
          active[s].push_back(next_set[s]);
          next_set[s]++;
        end
        for (int i = active[s].size() - 1; i >= 0; i--) begin
          int j;
          j = active[s][i];
          if (warm_step[s][j] == 1) begin
            if (!chain_done[warm_chain[s][j]]) continue;
            warm_step[s][j] = 0;
            warm_answer(s, j, chain_rsp[warm_chain[s][j]]);
          end
          if (warm_step[s][j] == 2) begin
            active[s].delete(i);
            finished++;
          end else if (warm_wait[s][j] <= cyc) begin
            warm_chain[s][j] = send(s, OP_RD_SHARED, warm_line(s, j, 32), 6'(1 + s), 1'b0, 1'b1);
            warm_step[s][j] = 1;
          end
        end
      end
    end
    wait_quiet();
    $display("bench: warm reset of the tree bits: %0d sets evicted in %0d cycles, %0d resends of misses", finished, int'(cyc - start), warm_resends);
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // link layer: credits, joins, stale epochs, indices not in flight, two resets in a row
  task automatic test_link();
    int s;
    int set;
    int c;
    bit [33:0] l;
    bit [33:0] v;
    bit found;
    int ag[$];

    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();

    // more flits than acknowledgment credits, one slot each
    phase("more flits than acknowledgment credits, one slot each");
    lk_depth = 40;
    lk_drain_pct = 100;
    join_pct = 0;
    ack_hold = 1'b1;
    for (int j = 0; j < 24; j++) begin
      ag = '{1, 2, 3, 4};
      readers(line_of(1, 4 * j + 1, 24'h800d00), ag);
    end
    for (int j = 0; j < 24; j++) c = send(1, OP_RD_SHARED, line_of(1, 4 * j + 1, 24'h800d00), 6'd9);
    cycles(200);
    ack_hold = 1'b0;
    wait_quiet();

    // stale epochs, zero counts and counts above the owed count under load
    phase("stale epochs, zero counts and counts above the owed count under load");
    join_pct = 60;
    stale_pct = 40;
    zero_pct = 20;
    excess_pct = 40;
    ack_lat_min = 1;
    ack_lat_max = 30;
    start_bg(4, 70);
    cycles(1200);
    stop_bg();
    wait_quiet();
    stale_pct = 0;
    zero_pct = 0;
    excess_pct = 0;

    // an acknowledgment for an index with no recall in flight is dropped
    phase("an acknowledgment for an index with no recall in flight is dropped");
    cycles(50);
    inject_value = {1'b1, 1'b0, 7'd37, 7'd1};
    inject_valid = 1'b1;
    ack_hold = 1'b1;
    l = line_of(2, 4 * 21 + 2, 24'h800e00);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    for (int k = 0; k < 200 && inject_valid; k++) @(posedge core_clk);
    if (inject_valid) begin
      // a flit needs an acknowledgment to carry it: release one later
      inject_valid = 1'b0;
    end
    c = send(2, OP_RD_SHARED, l, 6'd9);
    cycles(100);
    if (chain_done[c]) bench_fail("overflow completed before its acknowledgment");
    ack_hold = 1'b0;
    wait_chain(c);
    wait_quiet();

    // two link resets in a row with a slow acknowledgment
    phase("two link resets in a row with a slow acknowledgment");
    l = line_of(2, 4 * 22 + 2, 24'h800f00);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    slow_agent_armed = 1'b1;
    slow_agent_lat = 900;
    c = send(2, OP_RD_SHARED, l, 6'd9);
    wait_gen(l, 1'b0);
    cycles(10);
    begin
      int d;
      d = send(2, OP_RD_SHARED, l, 6'd10);
      cycles(30);
      link_reset_pulse(min_reset_ns);
      cycles(60);
      link_reset_pulse(min_reset_ns);
      cycles(200);
      if (chain_done[c] || chain_done[d]) bench_fail("recall completed while its slow acknowledgment of the old epoch was pending");
      wait_chain(c, 8000);
      wait_chain(d, 8000);
    end
    wait_quiet();

    // link reset with multi-recipient recalls in flight
    phase("link reset with multi-recipient recalls in flight");
    start_bg(4, 70);
    cycles(300);
    link_reset_pulse(min_reset_ns + 3.0);
    cycles(300);
    stop_bg();
    wait_quiet();

    // Two coarse entries of all 16 groups are evicted at once in slices 0
    // and 2, so that 128 messages pass through one credit and the recall
    // queue stays full.
    phase("two coarse entries of all 16 groups are evicted: 128 messages through one credit");
    lk_depth = 1;
    lk_drain_pct = 30;
    join_pct = 100;
    set = 4 * 20;
    for (int k = 0; k < 2; k++) begin
      s = 2 * k;
      for (int w = 0; w < WAYS; w++) begin
        if (w == 1) begin
          ag.delete();
          for (int g = 0; g < 16; g++) ag.push_back(4 * g + (g % 4));
          readers(line_of(s, set + s, 24'h000c00 + 24'(w)), ag);
        end else begin
          step(s, OP_RD_SHARED, line_of(s, set + s, 24'h000c00 + 24'(w)), 7);
        end
      end
      make_victim(s, set + s, 1);
    end
    wait_quiet();
    begin
      int c2;
      c = send(0, OP_RD_SHARED, line_of(0, set, 24'h000c50), 6'd8);
      c2 = send(2, OP_RD_SHARED, line_of(2, set + 2, 24'h000c50), 6'd8);
      wait_chain(c);
      wait_chain(c2);
    end
    wait_quiet();
    lk_depth = 32;
    lk_drain_pct = 100;
    join_pct = 0;

    // Every index in flight takes its acknowledgment in slot 0 of a flit
    // whose slot 1 holds a zero count for an eviction that still owes four,
    // so that the second write port updates another index in the same
    // cycles. The eviction first holds index 0 of slice 0, then index 0 of
    // slice 1 while slice 0 runs again.
    phase("each index acknowledged beside a zero count for a held eviction in the other slot");
    ack_partner_round(0, 4'b1111, 24'h801000, 5);
    ack_partner_round(1, 4'b0001, 24'h801000, 6);
    join_pct = 50;
  endtask

  // One eviction with four recipients in slice ps is held, overflows fill
  // every other index of the slices in mask, and then only their
  // acknowledgments are let through. The first round gives every line its
  // four sharers, and the second overflows the same lines with a new agent.
  task automatic ack_partner_round(int ps, bit [3:0] mask, bit [23:0] base, int agent);
    int set;
    int c;
    int chains[$];
    bit [33:0] miss;
    bit [33:0] v;
    bit [33:0] lines[$];
    bit found;
    int ag[$];

    set = 4 * 30 + ps;
    for (int w = 0; w < WAYS; w++) begin
      if (w == 3) begin
        ag = '{10, 11, 12, 13};
        readers(line_of(ps, set, base + 24'h100 + 24'(w)), ag);
      end else begin
        step(ps, OP_RD_SHARED, line_of(ps, set, base + 24'h100 + 24'(w)), 7);
      end
    end
    make_victim(ps, set, 3);
    lines.delete();
    for (int sl = 0; sl < 4; sl++) begin
      if (!mask[sl]) continue;
      for (int j = 0; j < 32; j++) begin
        bit [33:0] l;
        l = line_of(sl, 128 + 4 * j + sl, base + 24'(j));
        if (sl != ps || j < 31) lines.push_back(l);
        if (agent == 5) begin
          ag = '{1, 2, 3, 4};
          for (int k = 0; k < 4; k++) void'(send(sl, OP_RD_SHARED, l, 6'(ag[k])));
        end
      end
    end
    wait_quiet();

    ack_hold = 1'b1;
    miss = line_of(ps, set, base + 24'h150);
    c = send(ps, OP_RD_SHARED, miss, 6'd8, 1'b0, 1'b1);
    wait_chain(c);
    cycles(4);
    v = evicting(ps, set, found);
    if (!found) begin
      bench_fail($sformatf("slice %0d: no eviction started in set %0d", ps, set));
      ack_hold = 1'b0;
      wait_quiet();
      return;
    end
    wait_gen(v, 1'b1);
    partner_gidx = gidx_of(v, 1'b1);

    chains.delete();
    foreach (lines[k]) chains.push_back(send(addr_slice(lines[k]), OP_RD_SHARED, lines[k], 6'(agent)));
    for (int n = 0; n < 3000 && sb.inflight < lines.size() + 1; n++) @(posedge core_clk);
    if (sb.inflight != lines.size() + 1) bench_fail($sformatf("%0d recalls in flight, expected %0d", sb.inflight, lines.size() + 1));
    foreach (lines[k]) ack_release[lines[k]] = 1'b1;
    foreach (chains[k]) wait_chain(chains[k], 4000);

    partner_gidx = -1;
    ack_hold = 1'b0;
    ack_release.delete();
    step(ps, OP_RD_SHARED, miss, 8);
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // requests that meet at different ports, configuration mid-traffic, a recall overtaking a grant
  // fill a set, then evict each wanted victim in turn
  task automatic victim_walk(int s, int set, int targets[$]);
    for (int w = 0; w < WAYS; w++) step(owner(set), OP_RD_SHARED, line_of(s, set, 24'h000A00 + 24'(w)), 20 + w);
    foreach (targets[k]) begin
      make_victim(s, set, targets[k]);
      step(owner(set), OP_RD_SHARED, line_of(s, set, 24'h000B00 + 24'(k)), 40 + k % 16);
    end
    wait_quiet();
  endtask

  task automatic test_order();
    bit [33:0] l;
    bit [33:0] x1;
    bit [33:0] x2;
    int ch[4];
    int c;
    int ag[$];

    // one line from four ports in the same cycle
    phase("one line from four ports in the same cycle");
    l = line_of(0, 4 * 2, 24'h000111);
    for (int q = 0; q < 4; q++) ch[q] = send(q, OP_RD_EXCL, l, 6'(30 + q));
    for (int q = 0; q < 4; q++) wait_chain(ch[q]);
    for (int q = 0; q < 4; q++) ch[q] = send(q, OP_RD_SHARED, l, 6'(40 + q));
    for (int q = 0; q < 4; q++) wait_chain(ch[q]);
    for (int q = 0; q < 4; q++) ch[q] = send(q, OP_EVICT, l, 6'(40 + q));
    for (int q = 0; q < 4; q++) wait_chain(ch[q]);
    cycles(10);

    // one set, four new lines, four ports
    phase("one set, four new lines, four ports");
    for (int q = 0; q < 4; q++) ch[q] = send(q, OP_RD_SHARED, line_of(1, 4 * 3, 24'h000120 + 24'(q)), 6'(q));
    for (int q = 0; q < 4; q++) wait_chain(ch[q]);
    cycles(10);

    // a region write and reads in the same and the next cycle
    phase("a region write and reads in the same and the next cycle");
    x1 = line_of(1, 4 * 4 + 1, 24'hC00001);
    x2 = line_of(2, 4 * 4 + 2, 24'hC00002);
    ag = '{1, 2, 3, 4};
    readers(x1, ag);
    readers(x2, ag);
    begin
      bit [63:0] dl;
      bit [63:0] db;
      dl = cfg_word(3, 3'd1);
      dl[56:54] = 3'd2;
      dl[51:30] = 22'h300000;
      c = send_raw(0, dl);
      wait_chain(c);
      db = cfg_word(3, 3'd0);
      db[56:54] = 3'd2;
      db[53] = 1'b1;
      db[52] = 1'b1;
      db[51:30] = 22'h300000;
      @(posedge core_clk);
      c = send_raw(0, db);
      ch[1] = send(1, OP_RD_SHARED, x1, 6'd5);
      ch[2] = send(2, OP_RD_SHARED, x2, 6'd5);
      wait_chain(c);
      wait_chain(ch[1]);
      wait_chain(ch[2]);
      ch[1] = send(1, OP_RD_SHARED, x1, 6'd6);
      ch[2] = send(2, OP_RD_SHARED, x2, 6'd6);
      wait_quiet();
    end

    // a recall overtakes the grant to its victim
    phase("a recall overtakes the grant to its victim");
    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    l = line_of(2, 4 * 3 + 2, 24'h800120);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    step(2, OP_RD_SHARED, l, 5);
    step(2, OP_RD_SHARED, l, 6);
    step(2, OP_EVICT, l, 4);
    wait_quiet();
    hold_ready[2] = 1'b1;
    ch[0] = send(2, OP_RD_SHARED, l, 6'd7);
    cycles(40);
    ch[1] = send(3, OP_RD_SHARED, l, 6'd8);
    wait_chain(ch[1]);
    if (chain_done[ch[0]]) bench_fail("grant to the victim left a port whose ready was held low");
    cycles(20);
    hold_ready[2] = 1'b0;
    wait_chain(ch[0]);
    cycles(10);
    step(2, OP_EVICT, l, 7);
    step(2, OP_RD_SHARED, l, 9);
    wait_quiet();

    phase("round-robin at both crossbars under saturation");
    crossbar_fairness();

    // every way of slice 0 as the victim, and a tree in slice 2
    phase("victims named by the tree bits");
    victim_walk(0, 11, '{3, 9, 0, 6, 8, 1, 4, 2, 5, 7});
    victim_walk(2, 103, '{5, 8, 2});
    test_reservation();
  endtask

  // Under saturation a waiting input is granted before any other input is
  // granted twice. A port takes its next request as soon as the crossbar has
  // taken one, so the acceptances follow the request crossbar's grants.
  function void round_robin_check(int order[$], int first, int last, string what);
    for (int i = first; i + 3 <= last; i++) begin
      bit [3:0] seen;
      seen = '0;
      for (int k = i; k < i + 4; k++) seen[order[k]] = 1'b1;
      if (seen != 4'hF) begin
        string txt;
        txt = "";
        foreach (order[k]) txt = {txt, $sformatf(" %0d", order[k])};
        bench_fail($sformatf("%s not round-robin at position %0d:%s", what, i, txt));
        return;
      end
    end
  endfunction

  task automatic crossbar_fairness();
    int ch[$];
    int order[$];
    longint release_cycle;
    int held_count;
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b1;

    // request crossbar: four ports on one slice
    for (int s = 0; s < 4; s++) begin
      ch.delete();
      for (int k = 0; k < 6; k++) begin
        for (int p = 0; p < 4; p++) ch.push_back(send(p, OP_RD_SHARED, line_of(s, 100 + 4 * k + p, 24'h000F00 + 24'(s)), 6'(10 + p)));
      end
      foreach (ch[k]) wait_chain(ch[k]);
      ch.sort() with (chain_acc_cycle[item]);
      order.delete();
      foreach (ch[k]) order.push_back(chain_port[ch[k]]);
      // each port holds two requests, so the first eight are taken at once
      round_robin_check(order, 8, 23, $sformatf("acceptances of four ports on slice %0d", s));
    end

    // response crossbar: four slices on one port that was held back
    for (int p = 0; p < 4; p++) begin
      ch.delete();
      force_ready[p] = 1'b0;
      hold_ready[p] = 1'b1;
      for (int k = 0; k < 6; k++) begin
        for (int s = 0; s < 4; s++) ch.push_back(send(p, OP_RD_SHARED, line_of(s, 150 + 4 * k + p, 24'h000F10 + 24'(p)), 6'(20 + s)));
      end
      cycles(80);
      release_cycle = cyc;
      hold_ready[p] = 1'b0;
      force_ready[p] = 1'b1;
      foreach (ch[k]) wait_chain(ch[k]);
      held_count = 0;
      foreach (ch[k]) if (chain_acc_cycle[ch[k]] < release_cycle) held_count++;
      if (held_count < 18) bench_fail($sformatf("port %0d: only %0d requests accepted while its responses were held", p, held_count));
      ch.sort() with (chain_rsp_cycle[item]);
      order.delete();
      foreach (ch[k]) order.push_back(addr_slice(req_addr(chain_req[ch[k]])));
      round_robin_check(order, 2, 13, $sformatf("responses of four slices at port %0d", p));
    end
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b0;
    wait_quiet();
  endtask

  // a request that is sent once and must get this answer
  task automatic expect_once(int p, bit [3:0] op, bit [33:0] a, int agent, bit [3:0] code, int reason, string what);
    int c;
    c = send(p, op, a, 6'(agent), 1'b0, 1'b1);
    wait_chain(c);
    if (chain_rsp[c][63:60] != code || (reason >= 0 && chain_rsp[c][1:0] != 2'(reason)))
      bench_fail($sformatf("%s: answer %016h, expected code %0d reason %0d", what, chain_rsp[c], code, reason));
    cycles(6);
  endtask

  // a write retried on a line under recall takes the slice's reservation
  task automatic reserve_line(int s);
    bit [33:0] l;
    int set;
    int c;
    int ag[$];

    phase($sformatf("a writer retried on a line under recall reserves it, slice %0d", s));
    set = 4 * 9 + s;
    l = line_of(s, set, 24'h800130);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    wait_quiet();
    ack_hold = 1'b1;
    c = send(1, OP_RD_SHARED, l, 6'd5);
    wait_gen(l, 1'b0);
    cycles(10);
    expect_once(1, OP_RD_EXCL, l, 60, RSP_RETRY, 0, "write to a line under recall");
    expect_once(1, OP_RD_EXCL, l, 61, RSP_RETRY, 0, "second write to a line under recall");
    ack_hold = 1'b0;
    wait_chain(c);
    cycles(10);
    expect_once(1, OP_RD_SHARED, l, 6, RSP_RETRY, 0, "overflow of the reserved line by another agent");
    expect_once(1, OP_RD_SHARED, line_of(s, set, 24'h000131), 7, RSP_RETRY, 3, "allocation in the reserved set");
    expect_once(1, OP_RD_SHARED, line_of(s, set, 24'h000132), 60, RSP_RETRY, 3, "allocation in the reserved set by the reserving agent");
    expect_once(1, OP_RD_SHARED, line_of(s, set + 4, 24'h000131), 7, RSP_GRANT_S, -1, "allocation in another set");
    expect_once(1, OP_RD_SHARED, l, 1, RSP_GRANT_S, -1, "read by a sharer of the reserved line");
    expect_once(1, OP_RD_EXCL, l, 60, RSP_GRANT_E, -1, "resent write of the reserving agent");
    expect_once(1, OP_RD_SHARED, line_of(s, set, 24'h000131), 7, RSP_GRANT_S, -1, "allocation after the release");
    wait_quiet();
  endtask

  // the retry reservation: taken, holding back others, released by the grant and by time
  task automatic test_reservation();
    bit [33:0] l;
    bit [33:0] m;
    int s;
    int set;
    int c;
    int ag[$];

    for (int k = 0; k < 3; k++) reserve_line((k == 0) ? 1 : (k == 1) ? 0 : 3);

    phase("a miss that starts an eviction reserves the set until the reservation lapses, in every slice");
    fork
      resv_lapse_slice(0);
      resv_lapse_slice(1);
      resv_lapse_slice(2);
      resv_lapse_slice(3);
    join
    wait_quiet();
  endtask

  // The reservation holds back decisions up to 4,096 cycles after the taking
  // one. Answers leave an idle slice a fixed time after the decision, so the
  // distance between two answers is that between the decisions, and the probes
  // are placed 4 cycles before and 5 cycles after the lapse.
  task automatic resv_lapse_slice(int s);
    int set;
    int c;
    int latency;
    longint taken;
    longint pushed;
    longint distance;
    set = 4 * 23 + s;
    for (int w = 0; w < WAYS; w++) c = send(s, OP_RD_SHARED, line_of(s, set, 24'h000140 + 24'(w)), 6'd9);
    wait_chain(c);
    cycles(10 * s);
    c = send(s, OP_RD_SHARED, line_of(s, set, 24'h000150), 6'd62, 1'b0, 1'b1);
    wait_chain(c);
    if (chain_rsp[c][63:60] != RSP_RETRY || chain_rsp[c][1:0] != 2'd3)
      bench_fail($sformatf("slice %0d: miss in a full set answered %016h, expected retry reason 3", s, chain_rsp[c]));
    taken = chain_rsp_cycle[c];
    cycles(200);
    expect_once(s, OP_RD_SHARED, line_of(s, set, 24'h000151), 63, RSP_RETRY, 3, "miss of another agent in the reserved set");
    expect_once(s, OP_RD_EXCL, line_of(s, set, 24'h000141), 63, RSP_GRANT_E, -1, "hit in the reserved set");

    // latency of an isolated request from its push to its answer
    pushed = cyc;
    c = send(s, OP_RD_SHARED, line_of(s, set + 4, 24'h000152), 6'd63, 1'b0, 1'b1);
    wait_chain(c);
    latency = int'(chain_rsp_cycle[c] - pushed);

    while (cyc < taken + 4092 - latency) @(posedge core_clk);
    c = send(s, OP_RD_SHARED, line_of(s, set, 24'h000151), 6'd63, 1'b0, 1'b1);
    wait_chain(c);
    distance = chain_rsp_cycle[c] - taken;
    if (distance < 4089 || distance > 4095)
      bench_fail($sformatf("slice %0d: probe before the lapse answered %0d cycles after the taking answer, outside 4089 to 4095", s, distance));
    else if (chain_rsp[c][63:60] != RSP_RETRY || chain_rsp[c][1:0] != 2'd3)
      bench_fail($sformatf("slice %0d: allocation %0d cycles after the reservation was taken answered %016h, expected retry reason 3", s, distance, chain_rsp[c]));

    while (cyc < taken + 4101 - latency) @(posedge core_clk);
    c = send(s, OP_RD_SHARED, line_of(s, set, 24'h000151), 6'd63, 1'b0, 1'b1);
    wait_chain(c);
    distance = chain_rsp_cycle[c] - taken;
    if (distance < 4098 || distance > 4110)
      bench_fail($sformatf("slice %0d: probe after the lapse answered %0d cycles after the taking answer, outside 4098 to 4110", s, distance));
    else if (chain_rsp[c][63:60] != RSP_GRANT_S)
      bench_fail($sformatf("slice %0d: allocation %0d cycles after the reservation was taken answered %016h, expected a grant", s, distance, chain_rsp[c]));
  endtask

  // --------------------------------------------------------------------------
  // a write to a heavily read lock line
  task automatic test_lockline();
    bit [33:0] l;
    int rd[8];
    int phase_of[8];
    int w;
    int start;
    int worst;
    int writes;
    bit stuck;
    int ag[$];
    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    l = line_of(0, 4 * 2, 24'h801000);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    ack_lat_min = 6;
    ack_lat_max = 16;
    for (int k = 0; k < 8; k++) begin
      rd[k] = send(0, OP_RD_SHARED, l, 6'(10 + k));
      phase_of[k] = 0;
    end
    wait_gen(l, 1'b0);

    // each write starts while the line is under recall; readers go on reading and dropping it
    phase("writes to the lock line while eight agents read it");
    worst = 0;
    writes = 0;
    stuck = 1'b0;
    w = 0;
    start = int'(cyc);
    while (int'(cyc) - start < 2500 && writes < 4) begin
      @(posedge core_clk);
      if (w == 0 && sb.owing_slice[0] > 0) begin
        w = send(0, OP_RD_EXCL, l, 6'd60);
      end else if (w != 0 && chain_done[w]) begin
        if (chain_retries[w] > worst) worst = chain_retries[w];
        writes++;
        void'(send(0, OP_EVICT, l, 6'd60));
        w = 0;
      end
      for (int k = 0; k < 8; k++) begin
        if (chain_done[rd[k]]) begin
          phase_of[k] = 1 - phase_of[k];
          rd[k] = send(0, phase_of[k] ? OP_EVICT : OP_RD_SHARED, l, 6'(10 + k));
        end
      end
    end
    if (w != 0) begin
      stuck = 1'b1;
      if (chain_retries[w] > worst) worst = chain_retries[w];
      chain_noresend[w] = 1'b1;
    end
    $display("FIGURE lock_write_retries %0d", worst);
    if (stuck || writes == 0)
      bench_fail($sformatf("write to the lock line not granted after %0d retries in %0d cycles", worst, int'(cyc) - start));
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // pseudo-LRU sweep: every set of every slice is filled, steered and evicted
  localparam int SWEEP_FILL  = 0;
  localparam int SWEEP_HIT   = 1;
  localparam int SWEEP_PROBE = 2;
  localparam int SWEEP_EVICT = 3;

  int        sweep_program[2][$];
  int        sweep_step[4][256];
  int        sweep_chain[4][256];
  longint    sweep_wait[4][256];
  bit [23:0] sweep_tag[4][256][WAYS];
  int        sweep_evictions[4][256];
  bit        sweep_started[4][256];
  int        sweep_resends;

  function bit [23:0] sweep_base(int set);
    return 24'h0E0000 + 24'(set << 4);
  endfunction

  function bit [5:0] sweep_agent(int set);
    return 6'((set % 62) + 1);
  endfunction

  // the answer to a set's last request moves its program on
  function void sweep_answer(int s, int j, bit [63:0] r);
    int op;
    int w;
    op = sweep_program[j % 2][sweep_step[s][j]] / 16;
    w = sweep_program[j % 2][sweep_step[s][j]] % 16;
    if (op == SWEEP_EVICT) begin
      if (r[63:60] == RSP_RETRY && r[1:0] == 2'd3) begin
        sweep_started[s][j] = 1'b1;
        sweep_wait[s][j] = cyc + 40;
        sweep_resends++;
        return;
      end
      if (r[63:60] != RSP_GRANT_S || !sweep_started[s][j]) begin
        bench_fail($sformatf("slice %0d set %0d: miss in the full set answered %016h", s, j, r));
        sweep_step[s][j] = sweep_program[j % 2].size();
        return;
      end
      if (int'(r[3:0]) != w) bench_fail($sformatf("slice %0d set %0d: eviction %0d took way %0d, the tree names way %0d", s, j, sweep_evictions[s][j], r[3:0], w));
      sweep_tag[s][j][int'(r[3:0])] = sweep_base(j) + 24'(WAYS + sweep_evictions[s][j]);
      sweep_evictions[s][j]++;
      sweep_started[s][j] = 1'b0;
    end else if (op == SWEEP_FILL && (r[63:60] != RSP_GRANT_S || int'(r[3:0]) != w)) begin
      bench_fail($sformatf("slice %0d set %0d: fill of way %0d answered %016h", s, j, w, r));
    end
    sweep_step[s][j]++;
  endfunction

  function int sweep_issue(int s, int j);
    int op;
    int w;
    bit [33:0] a;
    op = sweep_program[j % 2][sweep_step[s][j]] / 16;
    w = sweep_program[j % 2][sweep_step[s][j]] % 16;
    if (op == SWEEP_FILL) begin
      sweep_tag[s][j][w] = sweep_base(j) + 24'(w);
      return send(s, OP_RD_SHARED, line_of(s, j, sweep_tag[s][j][w]), sweep_agent(j), 1'b0, 1'b1);
    end
    if (op == SWEEP_EVICT) return send(s, OP_RD_SHARED, line_of(s, j, sweep_base(j) + 24'(WAYS + sweep_evictions[s][j])), sweep_agent(j), 1'b0, 1'b1);
    a = line_of(s, j, sweep_tag[s][j][w]);
    sweep_issue = send(s, OP_RD_SHARED, a, sweep_agent(j), 1'b0, 1'b1);
    // a lookup that reads no row right behind the grant must not write the tree bits
    if (op == SWEEP_PROBE) void'(send(s, 4'd3, a, sweep_agent(j), 1'b0, 1'b1));
  endfunction

  task automatic plru_sweep(int window);
    int next_set[4];
    int active[4][$];
    int finished;
    longint start;
    finished = 0;
    sweep_resends = 0;
    start = cyc;
    for (int s = 0; s < 4; s++) next_set[s] = 0;
    while (finished < 4 * SETS) begin
      @(posedge core_clk);
      if (cyc - start > 38000) begin
        bench_fail($sformatf("pseudo-LRU sweep stalled with %0d of %0d sets done", finished, 4 * SETS));
        break;
      end
      for (int s = 0; s < 4; s++) begin
        // sets start three cycles apart, so that neighbours in the pipeline are at different steps
        if (active[s].size() < window && next_set[s] < SETS && cyc % 3 == 0) begin
          int j;
          j = next_set[s];
          sweep_step[s][j] = 0;
          sweep_chain[s][j] = 0;
          sweep_wait[s][j] = 0;
          sweep_evictions[s][j] = 0;
          sweep_started[s][j] = 1'b0;
          active[s].push_back(j);
          next_set[s]++;
        end
        for (int i = active[s].size() - 1; i >= 0; i--) begin
          int j;
          j = active[s][i];
          if (sweep_chain[s][j] != 0) begin
            if (!chain_done[sweep_chain[s][j]]) continue;
            sweep_answer(s, j, chain_rsp[sweep_chain[s][j]]);
            sweep_chain[s][j] = 0;
          end
          if (sweep_wait[s][j] > cyc) continue;
          if (sweep_step[s][j] >= sweep_program[j % 2].size()) begin
            active[s].delete(i);
            finished++;
            continue;
          end
          sweep_chain[s][j] = sweep_issue(s, j);
        end
      end
    end
    wait_quiet();
    $display("bench: pseudo-LRU sweep of %0d sets in %0d cycles, %0d resends of misses", finished, int'(cyc - start), sweep_resends);
  endtask

  task automatic test_plru();
    int inexact;
    int evictions;
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b1;
    ack_lat_min = 1;
    ack_lat_max = 3;

    // Filling ways 0 to 9 leaves the tree bits at zero. Ten evictions then
    // take every way once, in the order 0, 8, 4, 9, 2, 6, 1, 5, 3, 7, so that
    // each of the nine bits is read by a victim choice once at 0 and once at
    // 1 after a grant wrote it. A hit on way 8 or 9 after the victims 2, 6, 1,
    // 5 and 3 turns the tree back to ways 0 to 7. In odd sets each hit is
    // followed at once by a lookup that reads no row.
    phase("ten evictions in every set of every slice");
    for (int k = 0; k < 2; k++) begin
      int victims[10] = '{0, 8, 4, 9, 2, 6, 1, 5, 3, 7};
      sweep_program[k].delete();
      for (int w = 0; w < WAYS; w++) sweep_program[k].push_back(16 * SWEEP_FILL + w);
      foreach (victims[e]) begin
        sweep_program[k].push_back(16 * SWEEP_EVICT + victims[e]);
        if (e >= 4 && e < 9) sweep_program[k].push_back(16 * ((k == 0) ? SWEEP_HIT : SWEEP_PROBE) + 8 + (e % 2));
      end
    end
    plru_sweep(24);

    // every eviction was checked against one known tree
    inexact = 0;
    evictions = 0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < SETS; j++) begin
        evictions += sweep_evictions[s][j];
        if (single_plru(sb.m[s].sets[j].plru) < 0) inexact++;
      end
    end
    $display("bench: %0d evictions, %0d sets whose tree bits the model lost", evictions, inexact);
    if (inexact > 0) bench_fail($sformatf("tree bits of %0d sets not known exactly", inexact));
    if (evictions != 4 * SETS * 10) bench_fail($sformatf("%0d evictions in the sweep, expected %0d", evictions, 4 * SETS * 10));
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // way retirement: masks written by configuration operation 4
  function void check_answer(int c, bit [3:0] code, bit [33:0] care, bit [33:0] payload, string what);
    if (chain_rsp[c][63:60] != code || ((chain_rsp[c][33:0] ^ payload) & care) != 34'd0)
      bench_fail($sformatf("%s: answer %016h, expected code %0d with payload %09h in bits %09h", what, chain_rsp[c], code, payload, care));
  endfunction

  // a grant with a miss image names the allocated way
  function void check_alloc(int c, int way, string what);
    check_answer(c, (req_op(chain_req[c]) == OP_RD_EXCL) ? RSP_GRANT_E : RSP_GRANT_S, '1, 34'(way), what);
  endfunction

  function void check_hit(int c, bit [3:0] code, int way, string what);
    check_answer(c, code, 34'h3_0000_000F, {2'd1, 28'd0, 4'(way)}, what);
  endfunction

  function void check_retry(int c, int reason, string what);
    check_answer(c, RSP_RETRY, '1, 34'(reason), what);
  endfunction

  // a request sent once, whose answer the caller checks
  function int once(int p, bit [3:0] op, bit [33:0] a, int agent);
    return send(p, op, a, 6'(agent), 1'b0, 1'b1);
  endfunction

  // Ways whose grant sets the lowest tree bit on the target's path that is
  // still wrong. A grant writes the bits on its own way's path and steers
  // nodes only away from retired ways, so fixing the bits from the leaf up
  // never undoes a lower one.
  function void tree_fix(int pl, int target, ref int cand[$]);
    bit [8:0] p;
    int a;
    int b;
    int c;
    p = pl[8:0];
    cand.delete();
    if (target >= 8) begin
      if (p[8] != target[0]) cand.push_back(target ^ 1);
      else if (!p[0]) for (int w = 0; w < 8; w++) cand.push_back(w);
      return;
    end
    a = (target >> 2) & 1;
    b = (target >> 1) & 1;
    c = target & 1;
    if (p[4 + 2 * a + b] != c[0]) cand.push_back(target ^ 1);
    else if (p[2 + a] != b[0]) for (int x = 0; x < 2; x++) cand.push_back(4 * a + 2 * (1 - b) + x);
    else if (p[1] != a[0]) for (int x = 0; x < 4; x++) cand.push_back(4 * (1 - a) + x);
    else if (p[0]) begin
      cand.push_back(8);
      cand.push_back(9);
    end
  endfunction

  // hit ways in service until the tree bits of a set name the target
  task automatic point_tree(int s, int set, int target);
    for (int n = 0; n < 8; n++) begin
      int pl;
      int cand[$];
      int touch;
      set_t st;
      wait_quiet(4000);
      st = sb.m[s].sets[set];
      pl = single_plru(st.plru);
      if (pl < 0) begin
        bench_fail($sformatf("tree bits of slice %0d set %0d not known exactly", s, set));
        return;
      end
      if (plru_victim(pl[8:0]) == target) return;
      tree_fix(pl, target, cand);
      touch = -1;
      foreach (cand[k]) begin
        if (touch < 0 && !mask_now[s][cand[k]] && st.w[cand[k]].e.state != 0 && !st.w[cand[k]].e.busy && ecc_class(st.w[cand[k]].flip) != 2)
          touch = cand[k];
      end
      if (touch < 0) break;
      step(owner(set), OP_RD_SHARED, mk_addr(s, set, st.w[touch].e.tag), holder(st.w[touch].e));
    end
    bench_fail($sformatf("could not point the tree bits of slice %0d set %0d at way %0d", s, set, target));
  endtask

  // misses that fill the ways in service of an empty set, lowest first
  task automatic fill_set(int s, int set, bit [23:0] base, int agent);
    int c;
    for (int w = 0; w < WAYS; w++) begin
      if (mask_now[s][w]) continue;
      c = send(owner(set), OP_RD_SHARED, line_of(s, set, base + 24'(w)), 6'(agent));
      wait_chain(c);
      check_alloc(c, w, $sformatf("slice %0d set %0d: fill with ways %03h retired", s, set, mask_now[s]));
    end
  endtask

  // every eviction recall that the link saw for a set since generation first names the wanted line
  function void check_eviction_msgs(int s, int set, int first, bit [33:0] want, string what);
    int seen;
    seen = 0;
    foreach (sb.gens[g]) begin
      if (g < first || sb.gens[g].kind != 1'b1 || addr_slice(sb.gens[g].line) != s || addr_set(sb.gens[g].line) != set) continue;
      seen++;
      if (sb.gens[g].line != want) bench_fail($sformatf("%s: eviction recall of line %0h, expected line %0h", what, sb.gens[g].line, want));
    end
    if (seen == 0) bench_fail($sformatf("%s: no eviction recall of line %0h on the link", what, want));
  endfunction

  // a quiet point: everything answered, every recall message explained and completed
  task automatic quiet_check();
    wait_quiet();
    chk.final_check($realtime);
    sb = chk.primary();
  endtask

  // a miss that evicts: the victim's line, then the grant of the freed way
  task automatic evict_check(int s, int set, bit [33:0] miss, int agent, int way, bit held);
    int c;
    int first;
    bit found;
    bit [33:0] v;
    bit [33:0] want;
    sb = chk.primary();
    want = line_of(s, set, sb.m[s].sets[set].w[way].e.tag);
    first = sb.next_gen;
    c = send(owner(set), OP_RD_SHARED, miss, 6'(agent));
    found = 1'b0;
    for (int n = 0; n < 400 && !found; n++) begin
      @(posedge core_clk);
      v = evicting(s, set, found);
    end
    if (!found) bench_fail($sformatf("slice %0d set %0d: miss started no eviction", s, set));
    else if (v != want) bench_fail($sformatf("slice %0d set %0d: eviction of line %0h, expected way %0d (line %0h) with ways %03h retired", s, set, v, way, want, mask_now[s]));
    if (held) ack_release[v] = 1'b1;
    wait_chain(c, 3000);
    check_alloc(c, way, $sformatf("slice %0d set %0d: miss after the eviction", s, set));
    sb = chk.primary();
    check_eviction_msgs(s, set, first, want, $sformatf("slice %0d set %0d", s, set));
  endtask

  task automatic counts(int p, int s, output int corrected, output int uncorrectable);
    int c;
    cycles(6);
    c = cfg_counters(p, s);
    wait_chain(c);
    corrected = int'(chain_rsp[c][33:18]);
    uncorrectable = int'(chain_rsp[c][17:2]);
    cycles(6);
  endtask

  task automatic expect_counts(int p, int s, int corrected, int uncorrectable, string what);
    int oc;
    int ou;
    counts(p, s, oc, ou);
    if (oc != corrected || ou != uncorrectable)
      bench_fail($sformatf("slice %0d: %s: counters %0d corrected and %0d uncorrectable, expected %0d and %0d", s, what, oc, ou, corrected, uncorrectable));
  endtask

  // Slice 0 retires way 0 over its line while the tree bits name it and way
  // 1 is busy, so the eviction takes way 2. Later grants steer the tree off
  // way 0, and a new set fills from way 1.
  task automatic retire_named_way();
    int set;
    int c;
    bit [33:0] l;
    int ag[$];
    set = 4 * 3;
    l = line_of(0, set, 24'h800301);
    c = send(0, OP_RD_SHARED, line_of(0, set, 24'h000300), 6'd20);
    wait_chain(c);
    check_alloc(c, 0, "slice 0: first miss");
    c = send(0, OP_RD_SHARED, l, 6'd1);
    wait_chain(c);
    check_alloc(c, 1, "slice 0: second miss");
    ag = '{2, 3, 4};
    readers(l, ag);
    for (int w = 2; w < WAYS; w++) begin
      c = send(0, OP_RD_SHARED, line_of(0, set, 24'h000300 + 24'(w)), 6'(20 + w));
      wait_chain(c);
      check_alloc(c, w, "slice 0: fill");
    end
    point_tree(0, set, 0);

    ack_hold = 1'b1;
    c = send(0, OP_RD_SHARED, l, 6'd5);
    wait_gen(l, 1'b0);
    cycles(10);
    retire(0, 0, 10'h001);
    evict_check(0, set, line_of(0, set, 24'h000350), 30, 2, 1'b1);
    ack_hold = 1'b0;
    ack_release.delete();
    wait_chain(c);
    if (chain_rsp[c][63:60] != RSP_GRANT_R) bench_fail($sformatf("slice 0: overflow beside the retired way answered %016h", chain_rsp[c]));
    wait_quiet();

    phase("way 0 retired in slice 0: a new set fills from way 1, the tree names ways in service");
    set = 4 * 6;
    fill_set(0, set, 24'h000360, 21);
    point_tree(0, set, 6);
    evict_check(0, set, line_of(0, set, 24'h000370), 31, 6, 1'b0);
    wait_quiet();
  endtask

  // Ways 4 and 5 (one SRAM) retired in slice 1. A grant of way 6 points
  // p[3] at them, the steering turns it back, and the eviction takes way 7
  // where unsteered bits would name way 4 and fall back to way 0.
  task automatic retire_sram();
    int set;
    set = 4 * 3 + 1;
    fill_set(1, set, 24'h000400, 9);
    point_tree(1, set, 7);
    evict_check(1, set, line_of(1, set, 24'h000450), 30, 7, 1'b0);
    wait_quiet();
  endtask

  // Ways 8 and 9 retired in slice 3: every grant leaves p[0] at ways 0 to 7.
  task automatic retire_high_pair();
    int set;
    set = 4 * 3 + 3;
    fill_set(3, set, 24'h000460, 11);
    point_tree(3, set, 5);
    evict_check(3, set, line_of(3, set, 24'h000470), 32, 5, 1'b0);
    wait_quiet();
  endtask

  // Injections into the retired ways 4 and 5 of slice 1 change their stored
  // words but show neither in answers nor in counts. The uncorrectable way 1
  // in service is answered and counted until it is retired too.
  task automatic retire_errors();
    bit [33:0] a;
    bit [33:0] b;
    int s;
    int p;
    int set;
    int corrected;
    int uncorrectable;
    int c;
    s = 1;
    p = 1;
    set = 4 * 5 + 1;
    a = line_of(s, set, 24'h000500);
    b = line_of(s, set, 24'h000501);
    step_iso(p, OP_RD_SHARED, a, 1);
    step_iso(p, OP_RD_SHARED, b, 2);
    wait_quiet();
    counts(p, s, corrected, uncorrectable);

    phase("errors injected into retired ways: not answered, not counted");
    inject(p, s, 4, 5, 0, 1'b0);
    step_iso(p, OP_RD_SHARED, a, 1);
    step_iso(p, OP_RD_SHARED, b, 2);
    inject(p, s, 5, 10, 40, 1'b1);
    step_iso(p, OP_RD_SHARED, a, 1);
    c = send(p, OP_RD_SHARED, line_of(s, set, 24'h000502), 6'd3, 1'b1);
    wait_chain(c);
    check_alloc(c, 2, "slice 1: miss in a set whose retired way 5 is uncorrectable");
    cycles(6);
    step_iso(p, OP_RD_SHARED, a, 1);
    expect_counts(p, s, corrected, uncorrectable, "after errors in retired ways");

    phase("errors injected into ways in service: counted");
    inject(p, s, 0, 7, 0, 1'b0);
    step_iso(p, OP_RD_SHARED, b, 2);
    step_iso(p, OP_RD_SHARED, a, 1);
    inject(p, s, 1, 12, 44, 1'b1);
    step_iso(p, OP_RD_SHARED, a, 1);
    c = send(p, OP_RD_SHARED, line_of(s, set, 24'h000503), 6'd4, 1'b1, 1'b1);
    wait_chain(c);
    check_answer(c, RSP_ERROR, '1, 34'd0, "slice 1: miss in a set whose way 1 in service is uncorrectable");
    cycles(6);
    step_iso(p, OP_RD_SHARED, a, 1);
    expect_counts(p, s, corrected + 1, uncorrectable + 2, "after errors in ways in service");

    phase("the uncorrectable way retired: no longer answered or counted");
    retire(p, s, 10'h002);
    c = send(p, OP_RD_SHARED, line_of(s, set, 24'h000503), 6'd4, 1'b1);
    wait_chain(c);
    check_alloc(c, 3, "slice 1: miss after its uncorrectable way 1 was retired");
    cycles(6);
    step_iso(p, OP_RD_SHARED, a, 1);
    expect_counts(p, s, corrected + 1, uncorrectable + 2, "after the uncorrectable way was retired");
  endtask

  // only way 7 in service in slice 2
  task automatic retire_all_but_one();
    int set;
    int c;
    int r;
    bit [33:0] l;
    int ag[$];
    set = 4 * 3 + 2;
    l = line_of(2, set, 24'h800340);
    c = send(2, OP_RD_SHARED, l, 6'd1);
    wait_chain(c);
    check_alloc(c, 7, "slice 2: miss with only way 7 in service");
    wait_quiet();
    evict_check(2, set, line_of(2, set, 24'h000341), 9, 7, 1'b0);
    wait_quiet();
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    wait_quiet();

    // way 7 busy: every way in service is busy
    ack_hold = 1'b1;
    c = send(2, OP_RD_SHARED, l, 6'd5);
    wait_gen(l, 1'b0);
    cycles(10);
    r = once(2, OP_RD_SHARED, line_of(2, set, 24'h000342), 9);
    wait_chain(r, 3000);
    check_retry(r, 0, "slice 2: read miss while the only way in service is busy");
    r = once(2, OP_RD_EXCL, line_of(2, set, 24'h000343), 10);
    wait_chain(r, 3000);
    check_retry(r, 0, "slice 2: write miss while the only way in service is busy");
    ack_hold = 1'b0;
    wait_chain(c, 3000);
    if (chain_rsp[c][63:60] != RSP_GRANT_R) bench_fail($sformatf("slice 2: overflow in the only way in service answered %016h", chain_rsp[c]));
    wait_quiet();
  endtask

  // every way of slice 3 retired over the lines it holds; a write of no way changes nothing
  task automatic retire_every_way();
    int set;
    int c;
    bit [33:0] l;
    set = 4 * 3 + 3;
    l = line_of(3, set, 24'h000460);
    retire(3, 3, 10'h0FF);
    c = once(3, OP_RD_SHARED, l, 11);
    wait_chain(c, 3000);
    check_retry(c, 0, "slice 3: read of a line held in a retired way");
    c = once(3, OP_RD_SHARED, line_of(3, set + 4, 24'h000480), 8);
    wait_chain(c, 3000);
    check_retry(c, 0, "slice 3: read with every way retired");
    c = once(3, OP_RD_EXCL, line_of(3, set + 8, 24'h000481), 9);
    wait_chain(c, 3000);
    check_retry(c, 0, "slice 3: write with every way retired");
    c = once(3, OP_EVICT, l, 11);
    wait_chain(c, 3000);
    check_answer(c, RSP_DONE, '1, 34'd0, "slice 3: eviction with every way retired");
    retire(3, 3, 10'h000);
    c = once(3, OP_RD_SHARED, l, 11);
    wait_chain(c, 3000);
    check_retry(c, 0, "slice 3: read after a write of no way");
    wait_quiet();
  endtask

  // A recall in flight whose way is then retired: its completion finds no
  // way, frees its index, replays its deferred reads, and the waiting
  // reader of an overflow gets ERROR reason 3.
  task automatic retire_in_flight();
    bit [33:0] l;
    bit [33:0] v;
    bit found;
    int set;
    int c;
    int d;
    int m;
    int first;
    int ag[$];

    phase("an overflow in flight whose way is retired");
    set = 4 * 4;
    l = line_of(0, set, 24'h800400);
    ag = '{1, 2, 3, 4};
    readers(l, ag);
    wait_quiet();
    ack_hold = 1'b1;
    c = send(0, OP_RD_SHARED, l, 6'd5);
    wait_gen(l, 1'b0);
    cycles(10);
    d = send(0, OP_RD_SHARED, l, 6'd6);
    cycles(30);
    retire(0, 0, 10'h001);
    ack_hold = 1'b0;
    wait_chain(c, 3000);
    wait_chain(d, 3000);
    check_answer(c, RSP_ERROR, '1, 34'd3, "slice 0: reader of an overflow whose way was retired");
    check_alloc(d, 1, "slice 0: read deferred on an overflow whose way was retired");
    wait_quiet();

    phase("an eviction in flight whose way is retired");
    set = 4 * 5;
    fill_set(0, set, 24'h000600, 20);
    point_tree(0, set, 3);
    ack_hold = 1'b1;
    sb = chk.primary();
    first = sb.next_gen;
    m = send(0, OP_RD_SHARED, line_of(0, set, 24'h000650), 6'd30);
    found = 1'b0;
    for (int n = 0; n < 400 && !found; n++) begin
      @(posedge core_clk);
      v = evicting(0, set, found);
    end
    if (!found || v != line_of(0, set, 24'h000603)) bench_fail($sformatf("slice 0: eviction of line %0h, expected way 3", v));
    d = send(0, OP_RD_SHARED, v, 6'd31);
    cycles(30);
    sb = chk.primary();
    check_eviction_msgs(0, set, first, line_of(0, set, 24'h000603), "slice 0: eviction before its way is retired");
    retire(0, 0, 10'h008);
    ack_hold = 1'b0;
    wait_chain(m, 4000);
    wait_chain(d, 4000);
    for (int k = 0; k < 2; k++) begin
      int x;
      x = (k == 0) ? m : d;
      if (chain_rsp[x][63:60] != RSP_GRANT_S || chain_rsp[x][33:4] != 30'd0 || mask_now[0][chain_rsp[x][3:0]])
        bench_fail($sformatf("slice 0: %s answered %016h, expected a grant of a way in service with a miss image",
                             (k == 0) ? "miss whose eviction way was retired" : "read deferred on that eviction", chain_rsp[x]));
    end
    wait_quiet();

    // both completions gave their indices back: 32 overflows fit, the 33rd is retried
    phase("every recall index of slice 0 free after the completions into retired ways");
    for (int j = 0; j < 33; j++) begin
      for (int a = 1; a <= 4; a++) void'(send(0, OP_RD_SHARED, line_of(0, 4 * (24 + j), 24'h800700), 6'(a)));
    end
    wait_quiet();
    ack_hold = 1'b1;
    for (int j = 0; j < 32; j++) void'(send(0, OP_RD_SHARED, line_of(0, 4 * (24 + j), 24'h800700), 6'd10));
    for (int n = 0; n < 600 && sb.inflight_slice[0] < 32; n++) @(posedge core_clk);
    if (sb.inflight_slice[0] != 32) bench_fail($sformatf("32 overflows in slice 0, %0d recalls started", sb.inflight_slice[0]));
    c = once(0, OP_RD_SHARED, line_of(0, 4 * 56, 24'h800700), 10);
    wait_chain(c);
    check_retry(c, 1, "slice 0: 33rd overflow");
    ack_hold = 1'b0;
    wait_quiet();
  endtask

  // Mask writes queued between requests of one port to one slice. A request
  // right behind a write sees the new mask and one right before it the old
  // one, also when lookups of one set run back to back across the write.
  task automatic retire_edge();
    bit [33:0] ta;
    bit [33:0] tc;
    bit [33:0] td;
    bit [33:0] te;
    int ch[$];
    int w[$];
    ta = line_of(2, 4 * 7 + 2, 24'h000A70);
    tc = line_of(2, 4 * 7 + 2, 24'h000A71);
    td = line_of(2, 4 * 7 + 2, 24'h000A72);
    te = line_of(2, 4 * 7 + 2, 24'h000A73);
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b1;
    ch.push_back(send(2, OP_RD_SHARED, ta, 6'd1));
    w.push_back(cfg_retire(2, 2, 1'b1, 10'h001));
    ch.push_back(send(2, OP_RD_SHARED, ta, 6'd2));
    ch.push_back(send(2, OP_RD_SHARED, tc, 6'd3));
    w.push_back(cfg_retire(2, 2, 1'b0, '0));
    ch.push_back(send(2, OP_EVICT, ta, 6'd2));
    ch.push_back(send(2, OP_RD_SHARED, td, 6'd4));
    w.push_back(cfg_retire(2, 2, 1'b1, 10'h002));
    ch.push_back(send(2, OP_RD_SHARED, te, 6'd5));
    ch.push_back(send(2, OP_RD_SHARED, td, 6'd4));
    w.push_back(cfg_retire(2, 2, 1'b0, '0));
    w.push_back(cfg_retire(2, 2, 1'b1, 10'h000));
    ch.push_back(send(2, OP_RD_SHARED, ta, 6'd1));
    w.push_back(cfg_retire(2, 2, 1'b0, '0));
    w.push_back(cfg_retire(2, 2, 1'b1, 10'h3FC));
    ch.push_back(send(2, OP_RD_SHARED, line_of(2, 4 * 8 + 2, 24'h000A80), 6'd6, 1'b0, 1'b1));
    ch.push_back(send(2, OP_EVICT, tc, 6'd3));
    w.push_back(cfg_retire(2, 2, 1'b0, '0));
    foreach (ch[k]) wait_chain(ch[k], 3000);
    foreach (w[k]) wait_chain(w[k], 3000);

    check_alloc(ch[0], 0, "slice 2: read right before the write of way 0");
    check_mask(w[0], 2, 10'h000, "write of way 0");
    check_alloc(ch[1], 1, "slice 2: read of the same line right behind that write");
    check_alloc(ch[2], 2, "slice 2: read of the same set back to back behind it");
    check_mask(w[1], 2, 10'h001, "read-back");
    check_hit(ch[3], RSP_DONE, 1, "slice 2: eviction of the line from way 1");
    check_alloc(ch[4], 1, "slice 2: read right before the write of way 1");
    check_mask(w[2], 2, 10'h001, "write of way 1");
    check_alloc(ch[5], 3, "slice 2: read of the same set right behind that write");
    check_alloc(ch[6], 4, "slice 2: read of the line held in way 1, back to back behind it");
    check_mask(w[3], 2, 10'h003, "read-back");
    check_mask(w[4], 2, 10'h003, "write of no way");
    check_alloc(ch[7], 5, "slice 2: read of the line held in way 0 right behind the write of no way");
    check_mask(w[5], 2, 10'h003, "read-back");
    check_mask(w[6], 2, 10'h003, "write of every other way");
    check_retry(ch[8], 0, "slice 2: read right behind the write of every other way");
    check_answer(ch[9], RSP_DONE, '1, 34'd0, "slice 2: eviction of a line held in a retired way");
    check_mask(w[7], 2, 10'h3FF, "read-back");
    mask_now[2] = 10'h3FF;
    for (int q = 0; q < 4; q++) force_ready[q] = 1'b0;
    wait_quiet();
  endtask

  // Bit 56 and bits 45:36 of a request write the mask only in operation 4.
  // Elsewhere they are a region number, base, limit or injection field, or
  // the tag bits addr[30] and addr[19:10], and every read-back must find the
  // mask as it was.
  task automatic stray_packets(int s);
    bit [63:0] d;
    int pk[8];
    int rd[8];
    for (int op = 0; op < 8; op++) begin
      d = cfg_word(s, 3'(op));
      d[56] = (op != 4);
      case (op)
        0: begin
          d[55:54] = 2'(s);
          d[53] = 1'b1;
          d[52] = 1'b1;
          d[51:30] = 22'h0403C0;
        end
        1: begin
          d[55:54] = 2'(s);
          d[51:30] = 22'h04FFFF;
        end
        2: begin
          d[51:48] = 4'hF;
          d[47:42] = 6'h2A;
          d[41:36] = 6'h15;
          d[35] = 1'b1;
        end
        3: d[45:36] = 10'h155;
        4: d[45:36] = 10'h3FF;
        5: d[45:36] = 10'h2AA;
        6: d[45:36] = 10'h0F0;
        7: d[45:36] = 10'h30F;
      endcase
      pk[op] = send_raw(s, d);
      rd[op] = cfg_retire(s, s, 1'b0, '0);
    end
    for (int op = 0; op < 8; op++) begin
      string what;
      what = $sformatf("slice %0d: operation %0d with bits 45:36 set", s, op);
      wait_chain(pk[op], 3000);
      wait_chain(rd[op], 3000);
      if (op == 3) check_answer(pk[op], RSP_DONE, 34'h3, 34'd0, what);
      else if (op == 4) check_mask(pk[op], s, mask_now[s], "read with bits 45:36 set");
      else if (op >= 5) check_answer(pk[op], RSP_ERROR, '1, 34'd2, what);
      else check_answer(pk[op], RSP_DONE, '1, 34'd0, what);
      check_mask(rd[op], s, mask_now[s], $sformatf("read-back after operation %0d", op));
    end
  endtask

  // tag of the fill of way w: addr[30] set and addr[19:10] naming the ways above w
  function bit [23:0] stray_tag(int w);
    bit [9:0] above;
    above = 10'h3FF << (w + 1);
    if (above == '0) above = 10'h001;
    return {4'h1, 4'(w + 1), 6'd0, above};
  endfunction

  task automatic retire_stray_fields();
    int c[4][$];
    int o[4];
    int d[4];
    bit [33:0] l[4];

    for (int s = 0; s < 4; s++) stray_packets(s);

    phase("reads, writes and evictions with addr[30] set leave the mask alone");
    for (int s = 0; s < 4; s++) begin
      bit [33:0] a1;
      bit [33:0] a2;
      a1 = line_of(s, 4 * 60 + s, 24'h100201);
      a2 = line_of(s, 4 * 60 + s, 24'h100302);
      c[s].push_back(once(s, OP_RD_SHARED, a1, 1));
      c[s].push_back(once(s, OP_RD_SHARED, a1, 2));
      c[s].push_back(once(s, OP_RD_EXCL, a2, 3));
      c[s].push_back(once(s, OP_RD_EXCL, a1, 4));
      c[s].push_back(once(s, OP_EVICT, a1, 4));
      c[s].push_back(once(s, OP_EVICT, a2, 3));
      c[s].push_back(once(s, OP_EVICT, line_of(s, 4 * 60 + s, 24'h1000F0), 5));
      c[s].push_back(cfg_retire(s, s, 1'b0, '0));
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < c[s].size(); k++) wait_chain(c[s][k], 3000);
      check_alloc(c[s][0], 0, $sformatf("slice %0d: read miss with addr[30] set", s));
      check_hit(c[s][1], RSP_GRANT_S, 0, $sformatf("slice %0d: read hit behind it", s));
      check_alloc(c[s][2], 1, $sformatf("slice %0d: write miss with addr[30] set", s));
      check_hit(c[s][3], RSP_GRANT_E, 0, $sformatf("slice %0d: write hit on a shared line", s));
      check_answer(c[s][4], RSP_DONE, 34'h3_0000_000F, {2'd2, 28'd0, 4'd0}, $sformatf("slice %0d: eviction by the owner in way 0", s));
      check_answer(c[s][5], RSP_DONE, 34'h3_0000_000F, {2'd2, 28'd0, 4'd1}, $sformatf("slice %0d: eviction by the owner in way 1", s));
      check_answer(c[s][6], RSP_DONE, 34'h3_FFFF_FFF0, 34'd0, $sformatf("slice %0d: eviction miss", s));
      check_mask(c[s][7], s, mask_now[s], "read-back after requests with addr[30] set");
      c[s].delete();
    end

    // Each fill names the ways above its own, so a stray write would turn
    // the next fill away from its way.
    phase("a set filled by reads whose addr[19:10] names the ways not yet filled");
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WAYS; w++) c[s].push_back(once(s, OP_RD_SHARED, line_of(s, 4 * 61 + s, stray_tag(w)), 8 + w));
    end
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        wait_chain(c[s][w], 3000);
        check_alloc(c[s][w], w, $sformatf("slice %0d: fill of way %0d with addr[30] set", s, w));
      end
      c[s].delete();
    end

    // an eviction miss whose addr[19:10] names the victim, then the miss that evicts it
    phase("evictions of the way that the tree bits name, after a miss whose addr[19:10] names it");
    for (int s = 0; s < 4; s++) begin
      int pl;
      int v;
      int e;
      wait_quiet();
      sb = chk.primary();
      pl = single_plru(sb.m[s].sets[4 * 61 + s].plru);
      if (pl < 0) begin
        bench_fail($sformatf("tree bits of slice %0d set %0d not known exactly", s, 4 * 61 + s));
        continue;
      end
      v = sb.m[s].choose_victim(sb.m[s].sets[4 * 61 + s], pl[8:0]);
      e = once(s, OP_EVICT, line_of(s, 4 * 62 + s, {4'h1, 4'hE, 6'd0, 10'(1 << v)}), 30);
      wait_chain(e);
      check_answer(e, RSP_DONE, 34'h3_FFFF_FFF0, 34'd0, $sformatf("slice %0d: eviction miss naming way %0d", s, v));
      evict_check(s, 4 * 61 + s, line_of(s, 4 * 61 + s, {4'h1, 4'hF, 6'd0, 10'(1 << v)}), 31, v, 1'b0);
    end
    wait_quiet();

    // regions 4 to 7 make these lines recall on overflow
    phase("overflow recalls, completions and replays of lines with addr[30] set");
    for (int s = 0; s < 4; s++) begin
      l[s] = line_of(s, 4 * 63 + s, 24'h111F05);
      for (int a = 1; a <= 4; a++) void'(send(s, OP_RD_SHARED, l[s], 6'(a)));
    end
    wait_quiet();
    ack_hold = 1'b1;
    for (int s = 0; s < 4; s++) o[s] = send(s, OP_RD_SHARED, l[s], 6'd5);
    for (int s = 0; s < 4; s++) wait_gen(l[s], 1'b0);
    cycles(10);
    for (int s = 0; s < 4; s++) d[s] = send(s, OP_RD_SHARED, l[s], 6'd6);
    cycles(30);
    ack_hold = 1'b0;
    for (int s = 0; s < 4; s++) begin
      wait_chain(o[s], 3000);
      wait_chain(d[s], 3000);
      if (chain_rsp[o[s]][63:60] != RSP_GRANT_R) bench_fail($sformatf("slice %0d: overflow of a line with addr[30] set answered %016h", s, chain_rsp[o[s]]));
      if (chain_rsp[d[s]][63:60] != RSP_GRANT_R) bench_fail($sformatf("slice %0d: replay of a read deferred on it answered %016h", s, chain_rsp[d[s]]));
    end
    wait_quiet();
    read_masks("read-back after recalls of lines with addr[30] set");

    // addr[19:10] of the recalled lines names way 0
    for (int s = 0; s < 4; s++) o[s] = once(s, OP_RD_SHARED, line_of(s, 4 * 62 + s, 24'h000C00), 7);
    for (int s = 0; s < 4; s++) begin
      wait_chain(o[s], 3000);
      check_alloc(o[s], 0, $sformatf("slice %0d: miss in an empty set after the recalls", s));
    end
    wait_quiet();
  endtask

  task automatic test_retire();
    int c[4];
    int f;
    int evictions;
    int overflows;
    bit [WAYS-1:0] masks[4];

    phase("no way retired after the power-up reset");
    read_masks("read after power-up");

    phase("bring-up: one SRAM in slices 1 and 3, all but one way in slice 2");
    masks = '{10'h000, 10'h030, 10'h37F, 10'h300};
    bring_up(masks);
    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    phase("way 0 of slice 0 retired over its line while the tree bits name it and way 1 is busy");
    retire_named_way();
    phase("ways 4 and 5 retired in slice 1: fill and a grant that the steering turns off them");
    retire_sram();
    retire_errors();
    phase("only way 7 in service in slice 2");
    retire_all_but_one();
    phase("ways 8 and 9 retired in slice 3: fill and evictions among ways 0 to 7");
    retire_high_pair();
    phase("every way of slice 3 retired over the lines it holds");
    retire_every_way();

    quiet_check();
    phase("a link reset keeps the masks");
    retire(1, 1, 10'h300);
    link_reset_pulse(min_reset_ns);
    wait_link_up();
    read_masks("read after a link reset");

    // requests wait at every port, so each is taken in the first cycle that its port accepts
    phase("a core reset clears every mask: misses in the first cycle after it");
    core_reset_pulse(min_reset_ns);
    for (int p = 0; p < 4; p++) c[p] = once(p, OP_RD_SHARED, line_of(p, 4 * 9 + p, 24'h000390), p + 1);
    for (int p = 0; p < 4; p++) begin
      wait_chain(c[p]);
      check_alloc(c[p], 0, $sformatf("slice %0d: first request after the core reset", p));
    end
    wait_link_up();
    read_masks("read after a core reset");

    phase("bit 56 and bits 45:36 set in packets and requests that write no mask");
    retire_stray_fields();

    void'(cfg_region(0, 0, 0, 22'h200000, 22'h2FFFFF, 1'b1, 1'b1));
    wait_quiet();
    retire_in_flight();
    phase("mask writes between requests of one port, lookups of one set back to back across them");
    retire_edge();

    quiet_check();
    phase("random traffic with a different mask in each slice");
    core_reset_pulse(min_reset_ns);
    wait_ready();
    wait_link_up();
    masks = '{10'h003, 10'h030, 10'h300, 10'h0A6};
    bring_up(masks);
    void'(cfg_region(1, 2, 1, 22'h100000, 22'h1FFFFF, 1'b1, 1'b1));
    wait_quiet();
    sb = chk.primary();
    evictions = sb.evictions;
    overflows = sb.overflows;
    random_traffic(800, 10, 30, 8, 20, f);
    wait_quiet();
    sb = chk.primary();
    evictions = sb.evictions - evictions;
    overflows = sb.overflows - overflows;
    $display("bench: random traffic with ways retired: %0d responses per 1000 cycles, %0d evictions, %0d overflow recalls", f, evictions, overflows);
    if (evictions == 0 || overflows == 0) bench_fail("random traffic with ways retired reached no eviction or no overflow recall");
    read_masks("read after random traffic");
  endtask

  // --------------------------------------------------------------------------
  // acknowledgments from before a reset, and the recall rounds after it

  // wait until lk_active has risen the given number of times and the credit burst is over
  task automatic wait_link_active(int ups);
    int n;
    n = 0;
    while (!(lk_up_count >= ups && lk_active_q && burst_state == 0)) begin
      @(posedge link_clk);
      n++;
      if (n > 4000) begin
        bench_fail("lk_active did not rise after the reset");
        return;
      end
    end
  endtask

  task automatic wait_delivered(int agent, int count, string what);
    int n;
    n = 0;
    while (msgs_to_agent[agent] < count) begin
      @(posedge core_clk);
      n++;
      if (n > 4000) begin
        bench_fail($sformatf("%s: no recall message reached agent %0d", what, agent));
        return;
      end
    end
  endtask

  // An eviction of two recipients is sent again after two link resets. The
  // epoch bit has come round, and an acknowledgment of the first message
  // arrives after the second reset but before any recall credit. It must not
  // stand in for the agent whose message was lost in the first reset.
  task automatic stale_two_resets();
    bit [33:0] miss;
    bit [33:0] victim;
    int c;
    int ups;
    int answered;
    int got;
    longint released;

    pre_deliver = 1'b1;
    join_pct = 0;
    for (int w = 0; w < WAYS; w++) begin
      step(1, OP_RD_SHARED, line_of(0, 17, 24'h000600 + 24'(w)), 2 * w);
      step(1, OP_RD_SHARED, line_of(0, 17, 24'h000600 + 24'(w)), 2 * w + 1);
    end
    wait_quiet();

    // agent 0 takes its message and keeps its answer, agent 1's stays in the link layer
    victim = line_of(0, 17, 24'h000600);
    miss = line_of(0, 17, 24'h000650);
    agent_hold[0] = 1'b1;
    link_delay_once[1].push_back(1000000);
    got = msgs_to_agent[0];
    c = send(1, OP_RD_SHARED, miss, 6'd60);
    wait_delivered(0, got + 1, "eviction of way 0");
    for (int n = 0; n < 200 && lbuf.size() == 0; n++) @(posedge core_clk);
    if (last_msg_to[0][63:30] != victim || last_msg_to[0][23:17] != 7'd0 || last_msg_to[0][16] != 1'b0 ||
        lbuf.size() != 1 || lbuf[0].d[29:24] != 6'd1) begin
      bench_fail($sformatf("eviction in slice 0 set 17: first message %016h and %0d in the link layer, expected line %0h, index 0, epoch 0, to agents 0 and 1",
                           last_msg_to[0], lbuf.size(), victim));
    end

    // two link resets 30 cycles apart bring the epoch of index 0 back to 0
    ups = lk_up_count;
    cycles(10);
    link_reset_pulse(min_reset_ns);
    wait_link_active(ups + 1);
    cycles(30);
    link_reset_pulse(min_reset_ns);
    wait_link_active(ups + 2);
    cycles(30);
    if (rcl_held != 0 || !wait_rule) bench_fail("link layer returned recall credits before agent 0 answered");

    // agent 0's answer from before the resets, then credits in the next link cycle
    ack_lat_once[0].push_back(5);
    link_delay_once[1].push_back(600);
    answered = acks_from_agent[1];
    released = cyc;
    agent_hold[0] = 1'b0;
    wait_chain(c, 4000);
    if (chain_rsp[c][63:60] != RSP_GRANT_S) begin
      bench_fail($sformatf("agent 60's read of line %0h answered %016h, expected GRANT_S once the eviction is complete", miss, chain_rsp[c]));
    end else if (acks_from_agent[1] == answered) begin
      bench_fail($sformatf("eviction of line %0h completed without agent 1, whose message was sent again: agent 60 granted %0d cycles after agent 0's acknowledgment from before both link resets, agent 1 holds its copy untracked",
                           victim, chain_rsp_cycle[c] - released));
    end else begin
      $display("bench: eviction completed %0d cycles after agent 1 acknowledged the message sent again",
               chain_rsp_cycle[c] - ack_cycle_agent[1]);
    end
    wait_quiet();
  endtask

  // After a core reset an overflow reuses local index 0 of slice s with epoch
  // 0 while its message waits for a credit. The acknowledgment of the
  // message sent to agent 1 before the reset must not complete it.
  task automatic stale_core_reset(int s);
    bit [33:0] l1;
    bit [33:0] l2;
    int c;
    int ups;
    int got;
    int answered;
    int sent;
    int left;
    longint released;

    pre_deliver = 1'b1;
    join_pct = 0;
    c = cfg_region(s, s, 0, 22'h000000, 22'h3FFFFF, 1'b1, 1'b1);
    wait_chain(c);
    l1 = line_of(s, 4 * 7 + s, 24'h000710);
    l2 = line_of(s, 4 * 8 + s, 24'h000720);
    for (int a = 0; a < 4; a++) step(s, OP_RD_SHARED, l1, a);
    wait_quiet();
    agent_hold[1] = 1'b1;
    got = msgs_to_agent[1];
    c = send(s, OP_RD_SHARED, l1, 6'd10);
    wait_delivered(1, got + 1, "overflow of line L1");
    if (last_msg_to[1][63:30] != l1 || last_msg_to[1][23:17] != 7'(32 * s) || last_msg_to[1][16] != 1'b0)
      bench_fail($sformatf("overflow of line %0h: message %016h, expected index %0d, epoch 0, to agent 1", l1, last_msg_to[1], 32 * s));

    // core reset; the link layer holds the credits while agent 1 may still answer
    ups = lk_up_count;
    cycles(10);
    core_reset_pulse(min_reset_ns);
    wait_ready();
    wait_link_active(ups + 1);
    c = cfg_region(s, s, 0, 22'h000000, 22'h3FFFFF, 1'b1, 1'b1);
    wait_chain(c);
    for (int a = 20; a < 24; a++) step(s, OP_RD_SHARED, l2, a);
    c = send(s, OP_RD_SHARED, l2, 6'd30);
    cycles(40);
    if (chain_done[c]) bench_fail($sformatf("overflow of line %0h answered %016h before any recall credit", l2, chain_rsp[c]));

    // agent 1's old answer: index 32s, epoch 0, count 1
    ack_lat_once[21].push_back(150);
    answered = acks_from_agent[21];
    sent = line_msgs.exists(l2) ? line_msgs[l2] : 0;
    released = cyc;
    agent_hold[1] = 1'b0;
    left = 0;
    for (int n = 0; n < 4000 && !chain_done[c]; n++) begin
      @(posedge core_clk);
      if (!chain_done[c]) left = (line_msgs.exists(l2) ? line_msgs[l2] : 0) - sent;
    end
    wait_chain(c, 10);
    if (acks_from_agent[21] == answered) begin
      bench_fail($sformatf("overflow of line %0h completed by the acknowledgment from before the core reset: agent 30 got %016h %0d cycles after it, when %0d recall messages for the line had left and agent 21 had not answered",
                           l2, chain_rsp[c], chain_rsp_cycle[c] - released, left));
    end else if (chain_rsp_cycle[c] < ack_cycle_agent[21]) begin
      bench_fail($sformatf("overflow of line %0h: agent 30 got %016h before agent 21 answered", l2, chain_rsp[c]));
    end else begin
      $display("bench: overflow completed %0d cycles after agent 21 answered its own message", chain_rsp_cycle[c] - ack_cycle_agent[21]);
    end
    wait_quiet();
  endtask

  task automatic test_stale();
    phase("eviction sent again after two link resets, acknowledgment from before both");
    stale_two_resets();
    restart();
    phase("overflow on an index reused after a core reset, acknowledgment from before it");
    stale_core_reset(2);
  endtask

  // --------------------------------------------------------------------------
  // lookups while the recall queue has no room

  // 32 lines in each slice with agents 0 to 3, in sets 8j + s
  function bit [33:0] queue_line(int s, int j, bit [23:0] base);
    return line_of(s, 8 * j + s, base + 24'(j));
  endfunction

  task automatic queue_setup(int per_slice, bit [23:0] base);
    void'(cfg_region(0, 0, 0, 22'h000000, 22'h3FFFFF, 1'b1, 1'b1));
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < per_slice; j++) begin
        for (int a = 0; a < 4; a++) void'(send(s, OP_RD_SHARED, queue_line(s, j, base), 6'(a)));
      end
    end
    wait_quiet();
  endtask

  // 128 overflows wait for credits that the link layer does not return. Misses
  // in sets with free ways must still be answered as usual.
  task automatic queue_freeze();
    int ups;
    int worst;
    int stuck;
    queue_setup(32, 24'h900000);

    // a link reset with nothing in flight takes the credits, and none come back
    credit_budget = 0;
    ups = lk_up_count;
    link_reset_pulse(min_reset_ns);
    wait_link_active(ups + 1);
    for (int j = 0; j < 32; j++) begin
      for (int s = 0; s < 4; s++) void'(send(s, OP_RD_SHARED, queue_line(s, j, 24'h900000), 6'(4 + j)));
    end
    cycles(300);

    // misses one at a time, every slice from every port
    worst = 0;
    stuck = 0;
    for (int k = 0; k < 32; k++) begin
      int c;
      int p;
      int s;
      longint sent;
      s = k % 4;
      p = (k / 4) % 4;
      sent = cyc;
      c = send(p, OP_RD_SHARED, line_of(s, 8 * (k / 4) + s + 4, 24'h000900 + 24'(k)), 6'(40 + k % 16));
      for (int n = 0; n < 400 && !chain_done[c]; n++) @(posedge core_clk);
      if (!chain_done[c]) begin
        longint freed;
        stuck++;
        bench_fail($sformatf("miss in slice %0d at port %0d not answered within 400 cycles while 128 overflows wait for recall credits", s, p));
        freed = cyc;
        credit_budget = -1;
        wait_chain(c, 8000);
        $display("bench: that miss was answered %0d cycles after the link layer returned credits", chain_rsp_cycle[c] - freed);
      end else begin
        if (chain_rsp_cycle[c] - sent > worst) worst = int'(chain_rsp_cycle[c] - sent);
      end
    end
    if (stuck == 0) $display("bench: 32 misses behind 128 overflows without credits answered in at most %0d cycles", worst);
    if (worst > 40) bench_fail($sformatf("a miss behind 128 overflows without credits took %0d cycles", worst));
    credit_budget = -1;
    wait_quiet(8000);
  endtask

  // Two credits, a slow message to agent 41, overflows that fill the recall
  // queue, and a write of agent 41 to the line under recall. After a link
  // reset the link layer returns credits only once agent 41 has answered,
  // which it does after the answer to its write. The message needs only to
  // reach agent 41 after its write has been sent, so it stays 1 us in the
  // link layer.
  task automatic queue_deadlock();
    bit [33:0] l;
    int c9;
    int c41;
    int ups;
    int got;
    int sent;
    int credits;
    int msgs;
    int answers;
    longint key;
    longint reset_cycle;
    queue_setup(30, 24'hB00000);
    l = line_of(0, 252, 24'hB10000);
    for (int a = 40; a < 44; a++) step(0, OP_RD_SHARED, l, a);
    wait_quiet();

    credit_budget = 2;
    ups = lk_up_count;
    link_reset_pulse(min_reset_ns);
    wait_link_active(ups + 1);
    link_delay_once[41].push_back(1000);
    got = msgs_to_agent[41];
    sent = line_msgs.exists(l) ? line_msgs[l] : 0;
    c9 = send(0, OP_RD_SHARED, l, 6'd9);
    for (int n = 0; n < 500 && (line_msgs.exists(l) ? line_msgs[l] : 0) == sent; n++) @(posedge core_clk);
    if ((line_msgs.exists(l) ? line_msgs[l] : 0) == sent) bench_fail($sformatf("no recall message for line %0h", l));

    // 120 overflows, one per line, on the port of the line's slice
    for (int j = 0; j < 30; j++) begin
      for (int s = 0; s < 4; s++) void'(send(s, OP_RD_SHARED, queue_line(s, j, 24'hB00000), 6'(10 + (4 * j + s) % 30)));
    end
    cycles(300);
    key = agent_key(6'd41, l);
    c41 = send(0, OP_RD_EXCL, l, 6'd41);
    wait_delivered(41, got + 1, "overflow of line L");
    repeat (4) @(posedge link_clk);

    // link reset; credits only as the link rule allows
    answers = excl_answers.exists(key) ? excl_answers[key] : 0;
    ups = lk_up_count;
    link_reset_pulse(min_reset_ns);
    reset_cycle = cyc;
    credits = credit_count;
    msgs = msg_count;
    credit_budget = -1;
    for (int n = 0; n < 3000 && open_chains > 0; n++) @(posedge core_clk);
    if (open_chains > 0) begin
      bench_fail($sformatf("directory stopped after the link reset: %0d requests open after %0d cycles, agent 41's RD_EXCL answered %0d times since, %0d recall credits returned and %0d recall messages sent",
                           open_chains, cyc - reset_cycle, (excl_answers.exists(key) ? excl_answers[key] : 0) - answers,
                           credit_count - credits, msg_count - msgs));
      // both resets clear the stopped directory so that the run can end
      pre_deliver = 1'b0;
      ackq.delete();
      lbuf.delete();
      both_reset_pulse(min_reset_ns);
      wait_ready();
      wait_link_up();
    end else begin
      $display("bench: every request answered %0d cycles after the link reset, agent 41's RD_EXCL %0d times",
               last_rsp_cycle - reset_cycle, (excl_answers.exists(key) ? excl_answers[key] : 0) - answers);
    end
    wait_quiet(8000);
  endtask

  task automatic test_queue();
    pre_deliver = 1'b1;
    phase("128 overflows without recall credits, then misses in sets with free ways");
    queue_freeze();
    restart();
    pre_deliver = 1'b1;
    phase("recall queue full, a write of the recalled agent, a link reset");
    queue_deadlock();
  endtask

  // --------------------------------------------------------------------------
  // recall rate with every lookup an overflow or a completion
  localparam int RATE_WINDOWS = 4;

  task automatic test_rate();
    int warm;
    int window;
    int msgs0;
    int grants;
    int rate;
    int worst;
    longint wait_sum;
    int wait_max;
    warm = 600;
    window = 3000;
    void'(cfg_region(0, 0, 0, 22'h000000, 22'h3FFFFF, 1'b1, 1'b1));
    wait_quiet();
    rl_next_agent = 0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 32; j++) begin
        rl_vslot[s][j] = 0;
        rl_chain[s][j] = 0;
        for (int k = 0; k < 4; k++) begin
          rl_ptr[s][j][k] = (16 * s + 4 * j + k) % 64;
          void'(send(s, OP_RD_SHARED, rl_line(s, j), 6'(rl_ptr[s][j][k])));
        end
      end
    end
    wait_quiet();

    // 127 credits held, 0 to 3 ns to the agent and as long again to its acknowledgment, one slot a flit
    lk_depth = 127;
    credit_keep = 1'b1;
    agent_delay_ps = 3000;
    ack_slots = 1;
    cycles(160);

    // Every window starts from a quiet directory with a read waiting on every
    // line, so that its count does not depend on the schedule that the window
    // before it settled into.
    worst = 1000;
    for (int w = 0; w < RATE_WINDOWS; w++) begin
      phase($sformatf("window %0d: 32 lines a slice, each read again as soon as its read is granted", w + 1));
      for (int s = 0; s < 4; s++) for (int j = 0; j < 32; j++) rl_overflow(s, j);
      grants = 0;
      wait_sum = 0;
      wait_max = 0;
      msgs0 = msg_count;
      for (int n = 0; n < warm + window; n++) begin
        @(posedge core_clk);
        if (n == warm) msgs0 = msg_count;
        for (int s = 0; s < 4; s++) begin
          for (int j = 0; j < 32; j++) begin
            if (rl_chain[s][j] > 0 && chain_done[rl_chain[s][j]]) begin
              if (n >= warm) begin
                int c;
                c = int'(chain_rsp_cycle[rl_chain[s][j]] - chain_acc_cycle[rl_chain[s][j]]);
                grants++;
                wait_sum += c;
                if (c > wait_max) wait_max = c;
              end
              rl_collect(s, j);
              rl_overflow(s, j);
            end
          end
        end
      end
      rate = (msg_count - msgs0) * 1000 / window;
      if (rate < worst) worst = rate;
      $display("bench: %0d recall messages per 1000 cycles over %0d cycles, %0d grants, %0d cycles from acceptance to GRANT_R on average and %0d at most (window %0d)",
               rate, window, grants, (grants > 0) ? int'(wait_sum / grants) : 0, wait_max, w + 1);
      if (rate < 990) bench_fail($sformatf("recall rate %0d per 1000 cycles in window %0d with every lookup an overflow or a completion, below 990", rate, w + 1));

      // last reads of the window answered, no new ones
      wait_quiet();
      for (int s = 0; s < 4; s++) for (int j = 0; j < 32; j++) rl_collect(s, j);
    end
    $display("bench: lowest recall rate %0d per 1000 cycles in %0d windows", worst, RATE_WINDOWS);
    wait_quiet(8000);
  endtask

  // --------------------------------------------------------------------------
  // replays take the region policy of their read's acceptance

  // An overflow is in flight. The region is rewritten as convert, and a
  // read accepted after that is deferred: its replay converts the entry.
  task automatic replay_convert(int s);
    bit [33:0] l;
    bit [63:0] d;
    int c10;
    int c11;
    int c;
    int got;
    int sent;
    l = line_of(s, 4 * 40 + s, 24'h000E40);
    c = cfg_region(s, s, 0, 22'h000000, 22'h3FFFFF, 1'b1, 1'b1);
    wait_chain(c);
    for (int a = 1; a <= 4; a++) step(s, OP_RD_SHARED, l, a);
    wait_quiet();
    agent_hold[2] = 1'b1;
    got = msgs_to_agent[2];
    c10 = send(s, OP_RD_SHARED, l, 6'd10);
    wait_delivered(2, got + 1, "overflow of line L");

    // region 0 rewritten as convert, then a read that is deferred
    d = cfg_word((s + 1) % 4, 3'd0);
    d[56:54] = 3'd0;
    d[53] = 1'b0;
    d[52] = 1'b1;
    d[51:30] = 22'h000000;
    c = send_raw((s + 1) % 4, d);
    wait_chain(c);
    c11 = send((s + 2) % 4, OP_RD_SHARED, l, 6'd11);
    cycles(40);
    if (chain_done[c11]) bench_fail($sformatf("read of line %0h under recall answered %016h, expected a deferral", l, chain_rsp[c11]));
    sent = line_msgs[l];
    agent_hold[2] = 1'b0;
    wait_chain(c10);
    wait_chain(c11, 4000);
    if (chain_rsp[c11][63:60] != RSP_GRANT_S || line_msgs[l] != sent)
      bench_fail($sformatf("slice %0d: replay of a read accepted in a convert region answered %016h after %0d more recall messages, expected GRANT_S and none",
                           s, chain_rsp[c11], line_msgs[l] - sent));
    c = send((s + 3) % 4, OP_RD_SHARED, l, 6'd12);
    wait_chain(c);
    if (chain_rsp[c][63:60] != RSP_GRANT_S || chain_rsp[c][31] != 1'b1)
      bench_fail($sformatf("slice %0d: read after the replay answered %016h, expected GRANT_S with a coarse vector", s, chain_rsp[c]));
    wait_quiet();
  endtask

  // A read accepted in a recall region is deferred, and the region is then
  // rewritten as convert: its replay still recalls.
  task automatic replay_recall(int s);
    bit [33:0] l;
    bit [63:0] d;
    int c10;
    int c11;
    int c;
    int got;
    int sent;
    l = line_of(s, 4 * 41 + s, 24'h000E41);
    c = cfg_region(s, s, 0, 22'h000000, 22'h3FFFFF, 1'b1, 1'b1);
    wait_chain(c);
    for (int a = 1; a <= 4; a++) step(s, OP_RD_SHARED, l, a);
    wait_quiet();
    agent_hold[2] = 1'b1;
    got = msgs_to_agent[2];
    c10 = send(s, OP_RD_SHARED, l, 6'd10);
    wait_delivered(2, got + 1, "overflow of line L");
    c11 = send((s + 2) % 4, OP_RD_SHARED, l, 6'd11);
    cycles(40);
    d = cfg_word((s + 1) % 4, 3'd0);
    d[56:54] = 3'd0;
    d[53] = 1'b0;
    d[52] = 1'b1;
    d[51:30] = 22'h000000;
    c = send_raw((s + 1) % 4, d);
    wait_chain(c);
    sent = line_msgs[l];
    agent_hold[2] = 1'b0;
    wait_chain(c10);
    wait_chain(c11, 4000);
    if (chain_rsp[c11][63:60] != RSP_GRANT_R || line_msgs[l] != sent + 1)
      bench_fail($sformatf("slice %0d: replay of a read accepted in a recall region answered %016h after %0d more recall messages, expected GRANT_R after one",
                           s, chain_rsp[c11], line_msgs[l] - sent));
    wait_quiet();
  endtask

  // Five reads of a convert region wait on an eviction and replay onto the
  // freed way: the first allocates it, three add pointers, the fifth converts.
  task automatic replay_eviction(int s);
    int set;
    int c;
    int cr[5];
    int sent;
    int got;
    bit [33:0] v;
    bit found;
    set = 4 * 42 + s;

    // a reservation in another set, so that the eviction's own miss takes none
    for (int w = 0; w < WAYS; w++) step(s, OP_RD_SHARED, line_of(s, set + 4, 24'h000E00 + 24'(w)), 5);
    c = send(s, OP_RD_SHARED, line_of(s, set + 4, 24'h000E60), 6'd6, 1'b0, 1'b1);
    wait_chain(c);
    if (chain_rsp[c][63:60] != RSP_RETRY) bench_fail($sformatf("miss in a full set answered %016h, expected RETRY", chain_rsp[c]));
    wait_quiet();

    for (int w = 0; w < WAYS; w++) step(s, OP_RD_SHARED, line_of(s, set, 24'h000E10 + 24'(w)), 7);
    agent_hold[7] = 1'b1;
    got = msgs_to_agent[7];
    c = send(s, OP_RD_SHARED, line_of(s, set, 24'h000E70), 6'd8, 1'b0, 1'b1);
    wait_chain(c);
    v = evicting(s, set, found);
    if (!found) begin
      bench_fail($sformatf("slice %0d: no eviction started in set %0d", s, set));
      agent_hold[7] = 1'b0;
      wait_quiet();
      return;
    end
    wait_delivered(7, got + 1, "eviction");
    for (int k = 0; k < 5; k++) cr[k] = send(k % 4, OP_RD_SHARED, v, 6'(50 + k));
    cycles(60);
    sent = line_msgs[v];
    agent_hold[7] = 1'b0;
    for (int k = 0; k < 5; k++) wait_chain(cr[k], 4000);
    for (int k = 0; k < 5; k++) begin
      if (chain_rsp[cr[k]][63:60] != RSP_GRANT_S)
        bench_fail($sformatf("slice %0d: replay %0d of line %0h after its eviction answered %016h, expected GRANT_S", s, k, v, chain_rsp[cr[k]]));
    end
    if (line_msgs[v] != sent)
      bench_fail($sformatf("slice %0d: %0d recall messages for line %0h after its replays in a convert region", s, line_msgs[v] - sent, v));
    wait_quiet();
  endtask

  task automatic test_replay();
    phase("replay of a read accepted after its region became convert");
    replay_convert(1);
    phase("replay of a read accepted before its region became convert");
    replay_recall(2);
    phase("five reads of a convert region replayed onto a way freed by an eviction");
    replay_eviction(3);
  endtask

  // --------------------------------------------------------------------------
  // run control
  string tests[$];

  initial begin
    string t;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cyc = 0;
    lcyc = 0;
    bench_errors = 0;
    next_tag = 20'd1;
    next_chain = 1;
    open_chains = 0;
    accepted_count = 0;
    rsp_count = 0;
    last_rsp_cycle = 0;
    blocked_cycles = 0;
    rcl_held = 0;
    credits_to_return = 0;
    ack_cred = 0;
    lk_active_q = 1'b0;
    wait_rule = 1'b0;
    burst_state = 0;
    rst_rise_time = -1.0;
    msg_count = 0;
    flit_count = 0;
    stale_sent = 0;
    excess_sent = 0;
    lk_up_count = 0;
    ack_first_lcyc = -1;
    inject_valid = 1'b0;
    inject_value = '0;
    ack_budget = 0;
    link_ignore = 1'b0;
    slow_agent_armed = 1'b0;
    partner_gidx = -1;
    credit_count = 0;
    for (int a = 0; a < 64; a++) begin
      msgs_to_agent[a] = 0;
      last_msg_to[a] = '0;
      acks_from_agent[a] = 0;
      ack_cycle_agent[a] = 0;
    end
    core_low_cycles = 0;
    init_measure = 1'b0;
    init_cycles = 0;
    lk_rcl_credit = 1'b0;
    lk_ack_valid = 1'b0;
    lk_ack_data = '0;
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      rsp_ready[p] = 1'b0;
      presented[p] = 1'b0;
      gap_left[p] = 0;
      rsp_wait[p] = 1'b0;
      rsp_count_port[p] = 0;
    end
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    resv_trace = $test$plusargs("resv_trace");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'd2654435761;
    void'(rnd());
    sb = new();
    chk = new(sb);
    sb_enable = 1'b1;
    set_defaults();
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    sb.core_period = core_period;
    min_reset_ns = 16.0 * ((core_period > link_period) ? core_period : link_period) + 0.05;

    // +test=A,B runs A and then B, each from both resets
    tests.delete();
    t = "";
    for (int i = 0; i < test.len(); i++) begin
      if (test[i] == ",") begin
        tests.push_back(t);
        t = "";
      end else begin
        t = {t, test.substr(i, i)};
      end
    end
    tests.push_back(t);
    max_cycles = 0;
    foreach (tests[i]) max_cycles += cycle_budget(tests[i]) + ((i > 0) ? 1000 : 0);

    // both resets at their minimum length from power-up
    phase("both resets at their minimum length from power-up");
    #(3.0);
    both_reset_pulse(min_reset_ns);
    wait_ready();
    wait_link_up();

    foreach (tests[i]) begin
      if (i > 0) begin
        phase($sformatf("test %s from both resets", tests[i]));
        restart();
      end
      case (tests[i])
        "workload": test_workload();
        "latency":  test_latency();
        "random":   test_random();
        "recall":   test_recall();
        "ecc":      test_ecc();
        "resets":   test_resets();
        "link":     test_link();
        "order":    test_order();
        "lockline": test_lockline();
        "plru":     test_plru();
        "retire":   test_retire();
        "stale":    test_stale();
        "queue":    test_queue();
        "rate":     test_rate();
        "replay":   test_replay();
        default:    bench_fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    finish_run();
  end

  function longint cycle_budget(string name);
    case (name)
      "workload": return 9000;
      "resets":   return 40000;
      "order":    return 24000;
      "plru":     return 40000;
      "ecc":      return 12000;
      "recall":   return 12000;
      "link":     return 16000;
      "retire":   return 16000;
      "stale":    return 9000;
      "queue":    return 20000;
      "rate":     return 6000 + 4000 * RATE_WINDOWS;
      "replay":   return 8000;
      default:    return 8000;
    endcase
  endfunction

  // the next test of a list starts from a quiet, fully checked directory and both resets
  task automatic restart();
    wait_quiet();
    chk.final_check($realtime);
    sb = chk.primary();
    set_defaults();
    both_reset_pulse(min_reset_ns);
    wait_ready();
    wait_link_up();
  endtask

  task automatic finish_run();
    wait_quiet();
    chk.final_check($realtime);
    sb = chk.primary();
    $display("FIGURE cycles %0d", cyc);
    $display("bench: %0d requests accepted, %0d responses, %0d recall messages, %0d acknowledgment flits",
             accepted_count, rsp_count, msg_count, flit_count);
    $display("bench: %0d reordered explanations, %0d forks, at most %0d explanations at once, %0d merged, %0d not followed",
             sb.trials_extra, chk.forks, chk.most, chk.merges, chk.crowded);
    begin
      int taken;
      int held;
      int lapsed;
      taken = 0;
      held = 0;
      lapsed = 0;
      for (int q = 0; q < 4; q++) begin
        taken += sb.m[q].resv_events[0];
        held += sb.m[q].resv_events[1];
        lapsed += sb.m[q].resv_events[2];
      end
      $display("bench: retry reservations %0d taken, %0d lookups held back, %0d lapsed", taken, held, lapsed);
    end
    if (bench_errors == 0 && chk.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d bench errors, %0d scoreboard mismatches", bench_errors, chk.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(1.0);
    forever begin
      @(posedge core_clk);
      if (cyc > max_cycles) begin
        $display("bench: watchdog at %0d cycles, %0d requests open", cyc, open_chains);
        $display("BENCH FAIL");
        $finish;
      end
      if (open_chains > 0 && !core_in_reset && cyc - last_rsp_cycle > 30000) begin
        $display("bench: no response for 30000 cycles with %0d requests open", open_chains);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
