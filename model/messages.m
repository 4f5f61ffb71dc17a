-- Messages between home agent, slice, recall engine and link layer

const
  AGENTS: 2;
  LINES: 2;
  POINTERS: 1;
  INDICES: 1;
  DEFERRED: 1;
  EPOCHS: 2;
  WRITES: 1;
  RESETS: 2;
  INBOX: 3;
  ACKS: 2;

  -- rule switches, false only to show the known counterexamples
  SHARED_ACK_RULE: true;
  EXCLUSIVE_ACK_RULE: true;
  LINK_RULE: true;

  -- false to count the acknowledgments that arrive after a link reset and
  -- before the first recall credit
  EARLY_ACK_DROP: true;

  -- false to let an acknowledgment of an earlier recall count and see what it breaks
  REUSE_CHECK: true;

  -- true to flag an acknowledgment sent before a link reset that is counted after it
  EARLY_ACK_CHECK: true;

  -- true to look for a writer retried round a cycle of readers
  STARVE_WITNESS: false;

type
  agent_t: scalarset(AGENTS);
  line_t: 0..LINES-1;
  slot_t: 0..POINTERS-1;
  count_t: 0..POINTERS;
  index_t: 0..INDICES-1;
  epoch_t: 0..EPOCHS-1;
  version_t: 0..WRITES;
  owed_t: 0..AGENTS;
  inbox_n: 0..INBOX;
  acks_n: 0..ACKS;
  deferred_n: 0..DEFERRED;
  ha_n: 0..AGENTS;
  round_t: 0..RESETS;
  generation_t: 0..3;
  sequence_t: 0..3;

  copy_t: enum { C_I, C_S, C_E };
  op_t: enum { RD_SHARED, RD_EXCL, EVICT };
  code_t: enum { GRANT_S, GRANT_E, DONE, RETRY };
  dstate_t: enum { D_I, D_S, D_E };
  kind_t: enum { OVERFLOW, EVICTION };

  -- recall message on its way to an agent or held by it
  recall_t: record
    line: line_t;
    index: index_t;
    epoch: epoch_t;
    delivered: boolean;
    early: boolean;
    generation: generation_t;
    round: round_t;
  end;

  ack_t: record
    index: index_t;
    epoch: epoch_t;
    early: boolean;
    generation: generation_t;
    round: round_t;
  end;

  response_t: record
    valid: boolean;
    code: code_t;
    data: version_t;
  end;

  agent_state_t: record
    copy: array [line_t] of copy_t;
    data: array [line_t] of version_t;
    pending: boolean;
    queued: boolean;
    op: op_t;
    line: line_t;
    drop: boolean;
    response: response_t;
    inbox: array [0..INBOX-1] of recall_t;
    inbox_count: inbox_n;
  end;

  -- a response whose image names other holders, held by the home agent
  -- until it has snooped them
  held_t: record
    agent: agent_t;
    code: code_t;
    line: line_t;
    snoop: array [agent_t] of boolean;
  end;

  entry_t: record
    state: dstate_t;
    tag: line_t;
    busy: boolean;
    count: count_t;
    pointer: array [slot_t] of agent_t;
    victim_slot: slot_t;
    index: index_t;
  end;

  context_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    victim: agent_t;
    requester: agent_t;
    recipient: array [agent_t] of boolean;
    unsent: array [agent_t] of boolean;
    owed: owed_t;
    epoch: epoch_t;
    deferral: boolean;
    generation: generation_t;
    round: round_t;
  end;

  deferral_t: record
    agent: agent_t;
    index: index_t;
    ready: boolean;
    generation: generation_t;
    sequence: sequence_t;
  end;

  system_t: record
    agent: array [agent_t] of agent_state_t;
    entry: entry_t;
    context: array [index_t] of context_t;
    deferral: array [0..DEFERRED-1] of deferral_t;
    deferral_count: deferred_n;
    held: array [0..AGENTS-1] of held_t;
    held_count: ha_n;
    ack: array [0..ACKS-1] of ack_t;
    ack_count: acks_n;
    memory: array [line_t] of version_t;
    written: array [line_t] of version_t;
    link_active: boolean;
    credit_seen: boolean;
    resets: round_t;
    sequence: sequence_t;
  end;

var
  s: system_t;
  snapshot: system_t;
  snapshot_taken: boolean;
  completed_since: boolean;
  closed_cycle: boolean;

-- helpers on the entry

function tracked(a: agent_t; l: line_t): boolean;
begin
  if s.entry.state = D_I then
    return false;
  end;
  if s.entry.tag != l then
    return false;
  end;
  for j: slot_t do
    if j < s.entry.count & !(s.entry.busy & j = s.entry.victim_slot) then
      if s.entry.pointer[j] = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function recalled(a: agent_t; l: line_t): boolean;
begin
  for i: index_t do
    if s.context[i].valid & s.context[i].line = l & s.context[i].recipient[a] then
      return true;
    end;
  end;
  return false;
end;

function snooped(a: agent_t; l: line_t): boolean;
begin
  for k: 0..AGENTS-1 do
    if k < s.held_count & s.held[k].line = l & s.held[k].snoop[a] then
      return true;
    end;
  end;
  return false;
end;

function free_index(): boolean;
begin
  for i: index_t do
    if !s.context[i].valid then
      return true;
    end;
  end;
  return false;
end;

function pick_index(): index_t;
begin
  for i: index_t do
    if !s.context[i].valid then
      return i;
    end;
  end;
  error "no free index";
end;

function credit(): boolean;
begin
  if !s.link_active then
    return false;
  end;
  if LINK_RULE then
    for a: agent_t do
      for k: 0..INBOX-1 do
        if k < s.agent[a].inbox_count & s.agent[a].inbox[k].early then
          return false;
        end;
      end;
    end;
    for k: 0..ACKS-1 do
      if k < s.ack_count & s.ack[k].early then
        return false;
      end;
    end;
  end;
  return true;
end;

-- responses

procedure respond(a: agent_t; c: code_t; l: line_t);
begin
  assert !s.agent[a].response.valid "second response to one request";
  s.agent[a].response.valid := true;
  s.agent[a].response.code := c;
  if c = GRANT_S | c = GRANT_E then
    s.agent[a].response.data := s.memory[l];
  else
    undefine s.agent[a].response.data;
  end;
end;

procedure respond_snooped(a: agent_t; c: code_t; l: line_t; snoop: array [agent_t] of boolean);
var any: boolean;
begin
  any := false;
  for x: agent_t do
    if snoop[x] then
      any := true;
    end;
  end;
  if !any then
    respond(a, c, l);
  else
    assert s.held_count < AGENTS "home agent queue overflow";
    s.held[s.held_count].agent := a;
    s.held[s.held_count].code := c;
    s.held[s.held_count].line := l;
    s.held[s.held_count].snoop := snoop;
    s.held_count := s.held_count + 1;
  end;
end;

procedure clear_entry();
begin
  s.entry.state := D_I;
  s.entry.busy := false;
  s.entry.count := 0;
  s.entry.victim_slot := 0;
  undefine s.entry.tag;
  undefine s.entry.pointer;
  undefine s.entry.index;
end;

-- the epoch stays with the index when it is freed and used again
procedure clear_context(i: index_t);
var g: generation_t;
    e: epoch_t;
begin
  g := s.context[i].generation;
  e := s.context[i].epoch;
  undefine s.context[i];
  s.context[i].valid := false;
  s.context[i].generation := g;
  s.context[i].epoch := e;
end;

procedure start_recall(i: index_t; k: kind_t; l: line_t);
begin
  s.context[i].valid := true;
  s.context[i].kind := k;
  s.context[i].line := l;
  s.context[i].owed := 0;
  s.context[i].deferral := false;
  s.context[i].round := s.resets;
  if !STARVE_WITNESS then
    s.context[i].generation := (s.context[i].generation + 1) % 4;
  end;
  for x: agent_t do
    s.context[i].recipient[x] := false;
    s.context[i].unsent[x] := false;
  end;
end;

procedure add_recipient(i: index_t; x: agent_t);
begin
  if !s.context[i].recipient[x] then
    s.context[i].recipient[x] := true;
    s.context[i].unsent[x] := true;
    s.context[i].owed := s.context[i].owed + 1;
  end;
end;

-- one lookup of agent a's request, as the directory table gives it

procedure lookup(a: agent_t; op: op_t; l: line_t);
var hit: boolean;
    holder: boolean;
    snoop: array [agent_t] of boolean;
    i: index_t;
    j: slot_t;
begin
  for x: agent_t do
    snoop[x] := false;
  end;
  hit := !isundefined(s.entry.tag) & s.entry.tag = l & (s.entry.state != D_I | s.entry.busy);

  if hit & s.entry.busy then
    if op = RD_SHARED then
      if s.deferral_count < DEFERRED then
        s.deferral[s.deferral_count].agent := a;
        s.deferral[s.deferral_count].index := s.entry.index;
        s.deferral[s.deferral_count].ready := false;
        s.deferral[s.deferral_count].generation := s.context[s.entry.index].generation;
        s.deferral[s.deferral_count].sequence := s.sequence;
        if !STARVE_WITNESS then
          s.sequence := (s.sequence + 1) % 4;
        end;
        s.deferral_count := s.deferral_count + 1;
        s.context[s.entry.index].deferral := true;
      else
        respond(a, RETRY, l);
      end;
    else
      respond(a, RETRY, l);
    end;
    return;
  end;

  if hit then
    holder := false;
    for k: slot_t do
      if k < s.entry.count & s.entry.pointer[k] = a then
        holder := true;
      end;
    end;

    switch op
    case RD_SHARED:
      if holder then
        respond(a, GRANT_S, l);
      elsif s.entry.count < POINTERS then
        if s.entry.state = D_E then
          snoop[s.entry.pointer[0]] := true;
        end;
        s.entry.state := D_S;
        s.entry.pointer[s.entry.count] := a;
        s.entry.count := s.entry.count + 1;
        respond_snooped(a, GRANT_S, l, snoop);
      elsif !free_index() then
        respond(a, RETRY, l);
      else
        -- overflow: recall the slot after the last one recalled
        i := pick_index();
        j := (s.entry.victim_slot + 1) % POINTERS;
        start_recall(i, OVERFLOW, l);
        s.context[i].victim := s.entry.pointer[j];
        s.context[i].requester := a;
        add_recipient(i, s.entry.pointer[j]);
        s.entry.busy := true;
        s.entry.victim_slot := j;
        s.entry.index := i;
        undefine s.entry.pointer[j];
      end;

    case RD_EXCL:
      for k: slot_t do
        if k < s.entry.count & s.entry.pointer[k] != a then
          snoop[s.entry.pointer[k]] := true;
        end;
      end;
      s.entry.state := D_E;
      s.entry.count := 1;
      s.entry.victim_slot := 0;
      undefine s.entry.pointer;
      s.entry.pointer[0] := a;
      respond_snooped(a, GRANT_E, l, snoop);

    case EVICT:
      if holder & s.entry.count = 1 then
        clear_entry();
      elsif holder then
        for k: slot_t do
          if k < s.entry.count & s.entry.pointer[k] = a then
            s.entry.pointer[k] := s.entry.pointer[s.entry.count - 1];
          end;
        end;
        undefine s.entry.pointer[s.entry.count - 1];
        s.entry.count := s.entry.count - 1;
      end;
      respond(a, DONE, l);
    end;
    return;
  end;

  -- miss
  if op = EVICT then
    respond(a, DONE, l);
  elsif s.entry.state = D_I & !s.entry.busy then
    undefine s.entry.pointer;
    s.entry.tag := l;
    s.entry.count := 1;
    s.entry.victim_slot := 0;
    s.entry.pointer[0] := a;
    if op = RD_SHARED then
      s.entry.state := D_S;
      respond(a, GRANT_S, l);
    else
      s.entry.state := D_E;
      respond(a, GRANT_E, l);
    end;
  elsif s.entry.busy then
    respond(a, RETRY, l);
  elsif !free_index() then
    respond(a, RETRY, l);
  else
    -- eviction of the only way, the requester resends
    i := pick_index();
    start_recall(i, EVICTION, s.entry.tag);
    for k: slot_t do
      if k < s.entry.count then
        add_recipient(i, s.entry.pointer[k]);
      end;
    end;
    s.entry.state := D_I;
    s.entry.busy := true;
    s.entry.count := 0;
    s.entry.index := i;
    undefine s.entry.pointer;
    respond(a, RETRY, l);
  end;
end;

-- completion lookup of index i

procedure complete(i: index_t);
var l: line_t;
    r: agent_t;
begin
  l := s.context[i].line;
  assert s.entry.busy & s.entry.index = i & s.entry.tag = l "completion for an entry that is not busy on it";
  if s.context[i].kind = OVERFLOW then
    r := s.context[i].requester;
    s.entry.pointer[s.entry.victim_slot] := r;
    s.entry.state := D_S;
    s.entry.busy := false;
    undefine s.entry.index;
    respond(r, GRANT_S, l);
  else
    clear_entry();
  end;
  if s.context[i].deferral then
    for k: 0..DEFERRED-1 do
      if k < s.deferral_count & s.deferral[k].index = i then
        s.deferral[k].ready := true;
      end;
    end;
  end;
  clear_context(i);
  if snapshot_taken then
    completed_since := true;
  end;
end;

-- an agent gives up its copy of line l and writes it back if it was the owner

procedure drop_copy(a: agent_t; l: line_t);
begin
  if s.agent[a].copy[l] = C_E then
    s.memory[l] := s.agent[a].data[l];
  end;
  s.agent[a].copy[l] := C_I;
  undefine s.agent[a].data[l];
end;

procedure finish_request(a: agent_t);
begin
  s.agent[a].pending := false;
  s.agent[a].drop := false;
  undefine s.agent[a].op;
  undefine s.agent[a].line;
end;

procedure issue(a: agent_t; op: op_t; l: line_t);
begin
  s.agent[a].pending := true;
  s.agent[a].queued := true;
  s.agent[a].op := op;
  s.agent[a].line := l;
  s.agent[a].drop := false;
end;

-- initial state

startstate
begin
  for a: agent_t do
    for l: line_t do
      s.agent[a].copy[l] := C_I;
      undefine s.agent[a].data[l];
    end;
    s.agent[a].pending := false;
    s.agent[a].queued := false;
    undefine s.agent[a].op;
    undefine s.agent[a].line;
    s.agent[a].drop := false;
    s.agent[a].response.valid := false;
    undefine s.agent[a].response.code;
    undefine s.agent[a].response.data;
    undefine s.agent[a].inbox;
    s.agent[a].inbox_count := 0;
  end;
  clear_entry();
  for i: index_t do
    undefine s.context[i];
    s.context[i].valid := false;
    s.context[i].generation := 0;
    s.context[i].epoch := 0;
  end;
  undefine s.deferral;
  s.deferral_count := 0;
  undefine s.held;
  s.held_count := 0;
  undefine s.ack;
  s.ack_count := 0;
  for l: line_t do
    s.memory[l] := 0;
    s.written[l] := 0;
  end;
  s.link_active := true;
  s.credit_seen := false;
  s.resets := 0;
  s.sequence := 0;
  undefine snapshot;
  snapshot_taken := false;
  completed_since := false;
  closed_cycle := false;
end;

-- agents

ruleset a: agent_t; l: line_t do

  rule "read shared"
    !s.agent[a].pending & s.agent[a].copy[l] = C_I
  ==>
  begin
    issue(a, RD_SHARED, l);
  end;

  rule "read exclusive"
    !s.agent[a].pending & s.agent[a].copy[l] != C_E
  ==>
  begin
    issue(a, RD_EXCL, l);
  end;

  rule "evict"
    !s.agent[a].pending & s.agent[a].copy[l] != C_I
  ==>
  begin
    drop_copy(a, l);
    issue(a, EVICT, l);
  end;

  rule "write"
    s.agent[a].copy[l] = C_E & s.written[l] < WRITES
  ==>
  begin
    s.written[l] := s.written[l] + 1;
    s.agent[a].data[l] := s.written[l];
  end;

end;

ruleset a: agent_t do

  rule "slice lookup of a request"
    s.agent[a].queued
  ==>
  begin
    s.agent[a].queued := false;
    lookup(a, s.agent[a].op, s.agent[a].line);
  end;

  rule "agent takes its response"
    s.agent[a].response.valid
  ==>
  var l: line_t;
      c: code_t;
  begin
    assert s.agent[a].pending "response without a request";
    l := s.agent[a].line;
    c := s.agent[a].response.code;
    switch c
    case GRANT_S:
      assert s.agent[a].op = RD_SHARED "GRANT_S to a request that is not a shared read";
      if !s.agent[a].drop then
        s.agent[a].copy[l] := C_S;
        s.agent[a].data[l] := s.agent[a].response.data;
      end;
    case GRANT_E:
      assert s.agent[a].op = RD_EXCL "GRANT_E to a request that is not an exclusive read";
      s.agent[a].copy[l] := C_E;
      s.agent[a].data[l] := s.agent[a].response.data;
    case DONE:
      assert s.agent[a].op = EVICT "DONE to a request that is not an eviction";
    case RETRY:
      -- a cycle back to the state of a retry of a write on its busy line,
      -- with a completion lookup on the way
      if STARVE_WITNESS & s.agent[a].op = RD_EXCL & s.entry.busy & s.entry.tag = l then
        if !snapshot_taken then
          snapshot := s;
          snapshot_taken := true;
        elsif s = snapshot & completed_since then
          closed_cycle := true;
        end;
      end;
    end;
    s.agent[a].response.valid := false;
    undefine s.agent[a].response.code;
    undefine s.agent[a].response.data;
    finish_request(a);
  end;

  -- recall message from the link layer
  rule "link delivers a recall"
    s.link_active & s.agent[a].inbox_count > 0 & !s.agent[a].inbox[s.agent[a].inbox_count - 1].delivered
  ==>
  begin
    for k: 0..INBOX-1 do
      if k < s.agent[a].inbox_count & !s.agent[a].inbox[k].delivered then
        if k = 0 then
          s.agent[a].inbox[k].delivered := true;
        elsif s.agent[a].inbox[k - 1].delivered then
          s.agent[a].inbox[k].delivered := true;
        end;
      end;
    end;
  end;

  rule "agent acknowledges a recall"
    s.agent[a].inbox_count > 0 & s.agent[a].inbox[0].delivered
    & (s.ack_count < ACKS | !s.link_active)
    & !(EXCLUSIVE_ACK_RULE & s.agent[a].pending & s.agent[a].op = RD_EXCL
        & s.agent[a].line = s.agent[a].inbox[0].line)
  ==>
  var m: recall_t;
  begin
    m := s.agent[a].inbox[0];
    if SHARED_ACK_RULE & s.agent[a].pending & s.agent[a].op = RD_SHARED & s.agent[a].line = m.line then
      s.agent[a].drop := true;
    end;
    drop_copy(a, m.line);
    for k: 0..INBOX-1 do
      if k < INBOX - 1 then
        s.agent[a].inbox[k] := s.agent[a].inbox[k + 1];
      end;
    end;
    undefine s.agent[a].inbox[INBOX - 1];
    s.agent[a].inbox_count := s.agent[a].inbox_count - 1;

    -- while the link is down the link layer drops it
    if s.link_active then
      s.ack[s.ack_count].index := m.index;
      s.ack[s.ack_count].epoch := m.epoch;
      s.ack[s.ack_count].early := m.early;
      s.ack[s.ack_count].generation := m.generation;
      s.ack[s.ack_count].round := m.round;
      s.ack_count := s.ack_count + 1;
    end;
  end;

end;

-- home agent snoops the holders named by the image, then forwards the grant

rule "home agent snoops and forwards a held grant"
  s.held_count > 0
  & forall x: agent_t do !s.held[0].snoop[x] | !s.agent[x].response.valid endforall
  & !s.agent[s.held[0].agent].response.valid
==>
var h: held_t;
    d: version_t;
begin
  h := s.held[0];
  d := s.memory[h.line];
  for x: agent_t do
    if h.snoop[x] & s.agent[x].copy[h.line] != C_I then
      if s.agent[x].copy[h.line] = C_E then
        d := s.agent[x].data[h.line];
        s.memory[h.line] := d;
      end;
      if h.code = GRANT_S then
        s.agent[x].copy[h.line] := C_S;
      else
        s.agent[x].copy[h.line] := C_I;
        undefine s.agent[x].data[h.line];
      end;
    end;
  end;
  respond(h.agent, h.code, h.line);
  s.agent[h.agent].response.data := d;
  for k: 0..AGENTS-1 do
    if k < AGENTS - 1 then
      s.held[k] := s.held[k + 1];
    end;
  end;
  undefine s.held[AGENTS - 1];
  s.held_count := s.held_count - 1;
end;

-- recall engine

ruleset i: index_t; x: agent_t do

  rule "engine sends a recall message"
    s.context[i].valid & s.context[i].unsent[x] & s.credit_seen & s.agent[x].inbox_count < INBOX
  ==>
  var n: inbox_n;
  begin
    n := s.agent[x].inbox_count;
    s.agent[x].inbox[n].line := s.context[i].line;
    s.agent[x].inbox[n].index := i;
    s.agent[x].inbox[n].epoch := s.context[i].epoch;
    s.agent[x].inbox[n].delivered := false;
    s.agent[x].inbox[n].early := false;
    s.agent[x].inbox[n].generation := s.context[i].generation;
    s.agent[x].inbox[n].round := s.context[i].round;
    s.agent[x].inbox_count := n + 1;
    s.context[i].unsent[x] := false;
  end;

end;

-- the first recall credit after a reset, after which credits are taken as given

rule "link layer returns the first recall credit"
  !s.credit_seen & credit()
==>
begin
  s.credit_seen := true;
end;

-- an acknowledgment that arrives before the first recall credit after a
-- reset is dropped, since by the link rule it answers a message sent before
-- the reset

rule "engine takes an acknowledgment"
  s.ack_count > 0
==>
var m: ack_t;
begin
  m := s.ack[0];
  for k: 0..ACKS-1 do
    if k < ACKS - 1 then
      s.ack[k] := s.ack[k + 1];
    end;
  end;
  undefine s.ack[ACKS - 1];
  s.ack_count := s.ack_count - 1;
  if (s.credit_seen | !EARLY_ACK_DROP)
     & s.context[m.index].valid & s.context[m.index].epoch = m.epoch & s.context[m.index].owed > 0 then
    if REUSE_CHECK then
      assert m.generation = s.context[m.index].generation
        "an acknowledgment of an earlier recall on the index is counted";
    end;
    if EARLY_ACK_CHECK then
      assert m.round = s.context[m.index].round
        "an acknowledgment sent before a link reset is counted";
    end;
    s.context[m.index].owed := s.context[m.index].owed - 1;
    if s.context[m.index].owed = 0 then
      for x: agent_t do
        s.context[m.index].unsent[x] := false;
      end;
    end;
  end;
end;

ruleset i: index_t do

  rule "completion lookup"
    s.context[i].valid & s.context[i].owed = 0
  ==>
  begin
    complete(i);
  end;

end;

rule "replay of a deferred read"
  s.deferral_count > 0 & exists k: 0..DEFERRED-1 do k < s.deferral_count & s.deferral[k].ready endexists
==>
var d: deferral_t;
    first: deferred_n;
    found: boolean;
begin
  found := false;
  first := 0;
  for k: 0..DEFERRED-1 do
    if !found & k < s.deferral_count & s.deferral[k].ready then
      first := k;
      found := true;
    end;
  end;
  d := s.deferral[first];

  -- order: the replay follows its own completion and every earlier deferral on its index
  assert d.ready "replay before its completion";
  for k: 0..DEFERRED-1 do
    if k < first & s.deferral[k].index = d.index & s.deferral[k].generation = d.generation then
      error "replay out of deferral order";
    end;
  end;

  for k: 0..DEFERRED-1 do
    if k >= first & k < DEFERRED - 1 then
      s.deferral[k] := s.deferral[k + 1];
    end;
  end;
  undefine s.deferral[DEFERRED - 1];
  s.deferral_count := s.deferral_count - 1;
  lookup(d.agent, RD_SHARED, s.agent[d.agent].line);
end;

-- link resets

rule "link reset falls"
  s.link_active & s.resets < RESETS
==>
var n: inbox_n;
begin
  s.link_active := false;
  s.credit_seen := false;
  s.resets := s.resets + 1;
  for a: agent_t do
    n := 0;
    for k: 0..INBOX-1 do
      if k < s.agent[a].inbox_count then
        if s.agent[a].inbox[k].delivered then
          s.agent[a].inbox[k].early := true;
          n := n + 1;
        else
          undefine s.agent[a].inbox[k];
        end;
      end;
    end;
    s.agent[a].inbox_count := n;
  end;
  undefine s.ack;
  s.ack_count := 0;
end;

rule "link comes up and the engine issues every recall again"
  !s.link_active
==>
begin
  s.link_active := true;
  for i: index_t do
    if s.context[i].valid then
      s.context[i].epoch := (s.context[i].epoch + 1) % EPOCHS;
      s.context[i].owed := 0;
      s.context[i].round := s.resets;
      for x: agent_t do
        s.context[i].unsent[x] := s.context[i].recipient[x];
        if s.context[i].recipient[x] then
          s.context[i].owed := s.context[i].owed + 1;
        end;
      end;
    end;
  end;
end;

-- ownership

invariant "an exclusive copy is the only copy"
  forall a: agent_t do forall b: agent_t do forall l: line_t do
    (a != b & s.agent[a].copy[l] = C_E) -> s.agent[b].copy[l] = C_I
  endforall endforall endforall;

invariant "every copy is tracked, under recall or about to be snooped"
  forall a: agent_t do forall l: line_t do
    s.agent[a].copy[l] != C_I -> (tracked(a, l) | recalled(a, l) | snooped(a, l))
  endforall endforall;

-- data

invariant "every copy holds the last written value"
  forall a: agent_t do forall l: line_t do
    s.agent[a].copy[l] != C_I -> s.agent[a].data[l] = s.written[l]
  endforall endforall;

invariant "memory is current when nobody owns the line"
  forall l: line_t do
    (forall a: agent_t do s.agent[a].copy[l] != C_E endforall) -> s.memory[l] = s.written[l]
  endforall;

-- deadlock

invariant "a waiting request has a way to be answered"
  forall a: agent_t do
    (s.agent[a].pending & !s.agent[a].queued & !s.agent[a].response.valid)
    -> ((exists k: 0..AGENTS-1 do k < s.held_count & s.held[k].agent = a endexists)
        | (exists k: 0..DEFERRED-1 do k < s.deferral_count & s.deferral[k].agent = a endexists)
        | (exists i: index_t do s.context[i].valid & s.context[i].kind = OVERFLOW
             & s.context[i].requester = a endexists))
  endforall;

invariant "a deferred read waits on a recall in flight or replays"
  forall k: 0..DEFERRED-1 do
    k < s.deferral_count ->
      (s.deferral[k].ready | (s.context[s.deferral[k].index].valid
                              & s.context[s.deferral[k].index].generation = s.deferral[k].generation))
  endforall;

liveness "every request can be answered"
  forall a: agent_t do !s.agent[a].pending endforall;

invariant "a writer is retried round a cycle"
  !closed_cycle;
