-- Slice pipeline and recall engine, one rule per clock edge

const
  AGENTS: 2;
  -- the tree below covers two or three ways
  WAYS: 2;
  -- retired ways, bit w for way w, written once at bring-up before any request
  RETIRED: 0;
  INDICES: 1;
  DEFERRED: 1;
  EPOCHS: 2;
  RESETS: 0;

  -- false only to show that the checker sees a stale read or a mask not applied
  FORWARD: true;
  FORWARD_PLRU: true;
  RETIRE_ALLOCATE: true;
  RETIRE_BUSY: true;
  STEER: true;

  -- true for the liveness pass, which runs far past five minutes
  CHECK_LIVENESS: false;

type
  agent_t: 0..AGENTS-1;
  -- lines 0, 1 and 2 share set 0, line 3 is alone in set 1
  line_t: 0..3;
  set_t: 0..1;
  way_t: 0..WAYS-1;
  node_t: 0..WAYS-2;
  index_t: 0..INDICES-1;
  epoch_t: 0..EPOCHS-1;
  round_t: 0..RESETS;
  sequence_t: 0..3;

  op_t: enum { NONE, RD_SHARED, RD_EXCL, EVICT, COMPLETE, REPLAY };
  code_t: enum { GRANT_S, GRANT_E, DONE, RETRY };
  dstate_t: enum { D_I, D_S, D_E };
  kind_t: enum { OVERFLOW, EVICTION };

  entry_t: record
    state: dstate_t;
    line: line_t;
    busy: boolean;
    owner: agent_t;
    index: index_t;
  end;

  row_t: array [way_t] of entry_t;
  -- with three ways node 0 chooses ways 0 and 1 (0) or way 2 (1), and node WAYS-2
  -- always chooses between ways 0 and 1
  plru_t: array [node_t] of 0..1;

  request_t: record
    op: op_t;
    agent: agent_t;
    line: line_t;
    index: index_t;
    sequence: sequence_t;
  end;

  response_t: record
    valid: boolean;
    code: code_t;
    agent: agent_t;
  end;

  descriptor_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    line: line_t;
    victim: agent_t;
    requester: agent_t;
  end;

  deferred_t: record
    valid: boolean;
    done: boolean;
    index: index_t;
    agent: agent_t;
    line: line_t;
    sequence: sequence_t;
  end;

  -- everything one lookup changes, compared against the sequential reference
  outcome_t: record
    row: row_t;
    plru: plru_t;
    response: response_t;
    descriptor: descriptor_t;
    deferred: deferred_t;
    free: array [index_t] of boolean;
    places: 0..DEFERRED;
    granted: boolean;
  end;

  -- per-way flags that the slice registers in stage 1
  flags_t: record
    hit: array [way_t] of boolean;
    busy: array [way_t] of boolean;
    free: array [way_t] of boolean;
    busy_invalid: array [way_t] of boolean;
    eligible: array [way_t] of boolean;
  end;

  directory_t: record
    row: array [set_t] of row_t;
    plru: array [set_t] of plru_t;
    free: array [index_t] of boolean;
    places: 0..DEFERRED;
  end;

  context_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    victim: agent_t;
    requester: agent_t;
    owed: 0..1;
    unsent: boolean;
    outstanding: 0..1;
    early: 0..2;
    epoch: epoch_t;
    deferral: boolean;
  end;

var
  phase: boolean;

  -- slice state
  sram: array [set_t] of row_t;
  plru: array [set_t] of plru_t;
  read_valid: boolean;
  read_request: request_t;
  read_row: row_t;
  read_plru: plru_t;
  c1_valid: boolean;
  c1_request: request_t;
  c1_row: row_t;
  c1_plru: plru_t;
  forward_valid: boolean;
  forward_set: set_t;
  forward_row: row_t;
  forward_plru: plru_t;
  free: array [index_t] of boolean;
  places: 0..DEFERRED;
  deferred_on: array [index_t] of boolean;
  response: response_t;
  rcl: descriptor_t;
  def: deferred_t;

  -- recall engine
  context: array [index_t] of context_t;
  waiting: array [0..DEFERRED-1] of deferred_t;
  waiting_count: 0..DEFERRED;
  cpl: request_t;
  cpl_valid: boolean;
  resets: round_t;

  -- sequential reference
  reference: directory_t;

function set_of(l: line_t): set_t;
begin
  return (l = 3) ? 1 : 0;
end;

procedure clear_entry(var e: entry_t);
begin
  e.state := D_I;
  e.busy := false;
  undefine e.line;
  undefine e.owner;
  undefine e.index;
end;

function empty_outcome(): outcome_t;
var o: outcome_t;
begin
  undefine o;
  o.response.valid := false;
  o.response.code := DONE;
  o.response.agent := 0;
  o.descriptor.valid := false;
  o.descriptor.kind := OVERFLOW;
  o.descriptor.index := 0;
  o.descriptor.line := 0;
  o.descriptor.victim := 0;
  o.descriptor.requester := 0;
  o.deferred.valid := false;
  o.deferred.done := false;
  o.deferred.index := 0;
  o.deferred.agent := 0;
  o.deferred.line := 0;
  o.deferred.sequence := 0;
  o.granted := false;
  return o;
end;

function retired(k: way_t): boolean;
begin
  return ((RETIRED >> k) & 1) = 1;
end;

-- way that the bits name
function named_way(p: plru_t): way_t;
begin
  if WAYS = 3 & p[0] = 1 then
    return WAYS - 1;
  end;
  return p[WAYS - 2];
end;

-- bits after a grant of way w, pointing away from it
function granted_bits(p: plru_t; w: way_t): plru_t;
var b: plru_t;
begin
  b := p;
  if WAYS = 3 then
    b[0] := (w = WAYS - 1) ? 0 : 1;
  end;
  if w < 2 then
    b[WAYS - 2] := 1 - w;
  end;
  return b;
end;

-- a node whose one side holds only retired ways, and its other side a way in
-- service, points to the other side
function steered_bits(p: plru_t): plru_t;
var b: plru_t;
    pair_out: boolean;
begin
  b := p;
  if retired(0) & !retired(1) then
    b[WAYS - 2] := 1;
  elsif retired(1) & !retired(0) then
    b[WAYS - 2] := 0;
  end;
  if WAYS = 3 then
    pair_out := retired(0) & retired(1);
    if pair_out & !retired(WAYS - 1) then
      b[0] := 1;
    elsif retired(WAYS - 1) & !pair_out then
      b[0] := 0;
    end;
  end;
  return b;
end;

-- the slice steers the bits in its write stage, the reference as it grants
function grant_bits(p: plru_t; w: way_t; slice: boolean): plru_t;
begin
  if slice then
    return granted_bits(p, w);
  end;
  return steered_bits(granted_bits(p, w));
end;

-- stage 1 flags, with those of a retired way forced as they are registered
function stage_flags(q: request_t; r: row_t): flags_t;
var g: flags_t;
begin
  for k: way_t do
    if q.op = COMPLETE then
      g.hit[k] := r[k].busy & r[k].index = q.index & r[k].line = q.line;
    else
      g.hit[k] := (r[k].state != D_I | r[k].busy) & r[k].line = q.line;
    end;
    g.busy[k] := r[k].busy;
    g.free[k] := r[k].state = D_I & !r[k].busy;
    g.busy_invalid[k] := r[k].busy & r[k].state = D_I;
    g.eligible[k] := !r[k].busy;
    if retired(k) then
      g.hit[k] := false;
      g.busy[k] := RETIRE_BUSY;
      if RETIRE_ALLOCATE then
        g.free[k] := false;
      end;
      g.busy_invalid[k] := false;
      g.eligible[k] := false;
    end;
  end;
  return g;
end;

-- one lookup on a set as the directory table gives it, with one pointer per entry
-- The slice decides from its stage 1 flags and leaves the steering of the bits
-- to the write stage. The reference applies the retired ways as the interface
-- states them, steering included.

function lookup(q: request_t; r: row_t; p: plru_t; f: array [index_t] of boolean; n: 0..DEFERRED;
                slice: boolean): outcome_t;
var o: outcome_t;
    g: flags_t;
    hit: boolean;
    w: way_t;
    v: way_t;
    found: boolean;
    i: index_t;
    freeway: boolean;
begin
  o := empty_outcome();
  o.row := r;
  o.plru := p;
  o.free := f;
  o.places := n;
  if slice then
    g := stage_flags(q, r);
  end;

  if q.op = COMPLETE then
    found := false;
    for k: way_t do
      if slice ? g.hit[k]
               : (!retired(k) & r[k].busy & r[k].index = q.index & r[k].line = q.line) then
        w := k;
        found := true;
      end;
    end;
    assert found "completion for a line that is not busy on its index";
    if r[w].state = D_S then
      o.row[w].busy := false;
      o.row[w].owner := q.agent;
      undefine o.row[w].index;
      o.plru := grant_bits(p, w, slice);
      o.granted := true;
      o.response.valid := true;
      o.response.code := GRANT_S;
      o.response.agent := q.agent;
    else
      clear_entry(o.row[w]);
    end;
    o.free[q.index] := true;
    return o;
  end;

  hit := false;
  for k: way_t do
    if slice ? g.hit[k]
             : (!retired(k) & (r[k].state != D_I | r[k].busy) & r[k].line = q.line) then
      hit := true;
      w := k;
    end;
  end;

  o.response.valid := true;
  o.response.agent := q.agent;

  if hit & r[w].busy then
    if q.op = RD_SHARED | q.op = REPLAY then
      if n > 0 then
        o.response.valid := false;
        o.places := n - 1;
        o.deferred.valid := true;
        o.deferred.done := false;
        o.deferred.index := r[w].index;
        o.deferred.agent := q.agent;
        o.deferred.line := q.line;
      else
        o.response.code := RETRY;
      end;
    else
      o.response.code := RETRY;
    end;
    return o;
  end;

  if hit then
    o.plru := grant_bits(p, w, slice);
    o.granted := true;
    if q.op = RD_SHARED | q.op = REPLAY then
      if r[w].owner = q.agent then
        o.response.code := GRANT_S;
      else
        -- the one pointer is full, so this is an overflow
        i := 0;
        found := false;
        for k: index_t do
          if f[k] & !found then
            i := k;
            found := true;
          end;
        end;
        if !found then
          o.plru := p;
          o.granted := false;
          o.response.code := RETRY;
        else
          o.response.valid := false;
          o.free[i] := false;
          o.row[w].state := D_S;
          o.row[w].busy := true;
          o.row[w].index := i;
          undefine o.row[w].owner;
          o.descriptor.valid := true;
          o.descriptor.kind := OVERFLOW;
          o.descriptor.index := i;
          o.descriptor.line := q.line;
          o.descriptor.victim := r[w].owner;
          o.descriptor.requester := q.agent;
          -- no grant yet, so the bits stay
          o.plru := p;
          o.granted := false;
        end;
      end;
    elsif q.op = RD_EXCL then
      o.row[w].state := D_E;
      o.row[w].owner := q.agent;
      o.response.code := GRANT_E;
    else
      o.plru := p;
      o.granted := false;
      if r[w].owner = q.agent then
        clear_entry(o.row[w]);
      end;
      o.response.code := DONE;
    end;
    return o;
  end;

  -- miss
  if q.op = EVICT then
    o.response.code := DONE;
    return o;
  end;
  freeway := false;
  for k: way_t do
    if !freeway & (slice ? g.free[k] : (!retired(k) & r[k].state = D_I & !r[k].busy)) then
      w := k;
      freeway := true;
    end;
  end;
  if freeway then
    o.row[w].line := q.line;
    o.row[w].owner := q.agent;
    o.row[w].busy := false;
    o.row[w].state := (q.op = RD_EXCL) ? D_E : D_S;
    o.response.code := (q.op = RD_EXCL) ? GRANT_E : GRANT_S;
    o.plru := grant_bits(p, w, slice);
    o.granted := true;
    return o;
  end;
  o.response.code := RETRY;

  -- an eviction in flight, or every way in service busy
  freeway := false;
  for k: way_t do
    if slice ? g.busy_invalid[k] : (r[k].busy & r[k].state = D_I) then
      return o;
    end;
    if slice ? !g.busy[k] : (!retired(k) & !r[k].busy) then
      freeway := true;
    end;
  end;
  if !freeway then
    return o;
  end;
  found := false;
  i := 0;
  for k: index_t do
    if f[k] & !found then
      i := k;
      found := true;
    end;
  end;
  if !found then
    return o;
  end;
  -- victim: the way the bits name if in service and not busy, else the lowest such way
  v := named_way(p);
  if slice ? !g.eligible[v] : (retired(v) | r[v].busy) then
    found := false;
    for k: way_t do
      if !found & (slice ? g.eligible[k] : (!retired(k) & !r[k].busy)) then
        v := k;
        found := true;
      end;
    end;
    assert found "an eviction finds no way to take";
  end;
  o.free[i] := false;
  o.row[v].state := D_I;
  o.row[v].busy := true;
  o.row[v].index := i;
  o.descriptor.valid := true;
  o.descriptor.kind := EVICTION;
  o.descriptor.index := i;
  o.descriptor.line := r[v].line;
  o.descriptor.victim := r[v].owner;
  undefine o.row[v].owner;
  return o;
end;

startstate
begin
  assert WAYS = 2 | WAYS = 3 "the PLRU tree covers two or three ways";
  phase := false;
  for s: set_t do
    for k: way_t do
      clear_entry(sram[s][k]);
    end;
    for n: node_t do
      plru[s][n] := 0;
    end;
  end;
  read_valid := false;
  undefine read_request;
  undefine read_row;
  undefine read_plru;
  c1_valid := false;
  undefine c1_request;
  undefine c1_row;
  undefine c1_plru;
  forward_valid := false;
  undefine forward_set;
  undefine forward_row;
  undefine forward_plru;
  for i: index_t do
    free[i] := true;
    deferred_on[i] := false;
    undefine context[i];
    context[i].valid := false;
    context[i].epoch := 0;
  end;
  places := DEFERRED;
  undefine response;
  response.valid := false;
  undefine rcl;
  rcl.valid := false;
  undefine def;
  def.valid := false;
  undefine waiting;
  waiting_count := 0;
  undefine cpl;
  cpl_valid := false;
  resets := 0;
  reference.row := sram;
  reference.plru := plru;
  reference.free := free;
  reference.places := places;
end;

-- the engine's work in one cycle: take the queues, issue, count, complete, replay
procedure engine_cycle(ack: 0..INDICES; early: boolean);
var placed: boolean;
    e: epoch_t;
begin
  if rcl.valid then
    assert !context[rcl.index].valid "descriptor for an index in flight";
    context[rcl.index].valid := true;
    context[rcl.index].kind := rcl.kind;
    context[rcl.index].line := rcl.line;
    context[rcl.index].victim := rcl.victim;
    if rcl.kind = OVERFLOW then
      context[rcl.index].requester := rcl.requester;
    else
      undefine context[rcl.index].requester;
    end;
    context[rcl.index].owed := 1;
    context[rcl.index].unsent := true;
    context[rcl.index].outstanding := 0;
    context[rcl.index].early := 0;
    context[rcl.index].deferral := false;
    undefine rcl;
    rcl.valid := false;
  end;

  if def.valid then
    if def.done then
      placed := false;
      for k: 0..DEFERRED-1 do
        if k < waiting_count & waiting[k].index = def.index & !waiting[k].done then
          waiting[k].done := true;
          placed := true;
        end;
      end;
      assert placed "done without a deferral on its index";
    else
      -- the completion may already sit in the completion register
      assert !free[def.index] "deferral on a free index";
      assert waiting_count < DEFERRED "deferred memory overflow";
      waiting[waiting_count] := def;
      waiting_count := waiting_count + 1;
    end;
    undefine def;
    def.valid := false;
  end;

  -- acknowledgment from the link, of the current epoch or sent before the reset
  if ack < INDICES then
    if early then
      assert context[ack].valid & context[ack].early > 0 "unexpected early acknowledgment";
      context[ack].early := context[ack].early - 1;
    else
      assert context[ack].valid & context[ack].outstanding > 0 "unexpected acknowledgment";
      context[ack].outstanding := context[ack].outstanding - 1;
      context[ack].owed := context[ack].owed - 1;
    end;
  end;

  for i: index_t do
    if context[i].valid & context[i].unsent then
      context[i].unsent := false;
      context[i].outstanding := context[i].outstanding + 1;
    end;
  end;

  -- completion first, then replays, into the one completion register
  if !cpl_valid then
    for i: index_t do
      if !cpl_valid & context[i].valid & context[i].owed = 0 then
        cpl_valid := true;
        cpl.op := COMPLETE;
        cpl.index := i;
        cpl.line := context[i].line;
        if context[i].kind = OVERFLOW then
          cpl.agent := context[i].requester;
        else
          undefine cpl.agent;
        end;
        undefine cpl.sequence;
        e := context[i].epoch;
        undefine context[i];
        context[i].valid := false;
        context[i].epoch := e;
      end;
    end;
  end;
  if !cpl_valid then
    for k: 0..DEFERRED-1 do
      if !cpl_valid & k < waiting_count & waiting[k].done then
        -- order: nothing deferred earlier on the same index is left behind
        for j: 0..DEFERRED-1 do
          if j < k & waiting[j].index = waiting[k].index then
            error "replay out of deferral order";
          end;
        end;
        cpl_valid := true;
        cpl.op := REPLAY;
        cpl.agent := waiting[k].agent;
        cpl.line := waiting[k].line;
        undefine cpl.index;
        undefine cpl.sequence;
        for j: 0..DEFERRED-1 do
          if j >= k & j < DEFERRED - 1 then
            waiting[j] := waiting[j + 1];
          end;
        end;
        undefine waiting[DEFERRED - 1];
        waiting_count := waiting_count - 1;
      end;
    end;
  end;
end;

-- link reset: every recall in flight goes out again with the epoch toggled
rule "link reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for i: index_t do
    if context[i].valid then
      context[i].early := context[i].early + context[i].outstanding;
      context[i].outstanding := 0;
      context[i].owed := 1;
      context[i].unsent := true;
      context[i].epoch := (context[i].epoch + 1) % EPOCHS;
    end;
  end;
end;

ruleset op: op_t; agent: agent_t; line: line_t; ack: 0..INDICES; early: boolean do
  rule "clock edge"
    (op = NONE | op = RD_SHARED | op = RD_EXCL | op = EVICT)
    & (op != NONE | (agent = 0 & line = 0))
    -- set 1 only sees exclusive reads of agent 0, to keep the state space small
    & (line != 3 | (op = RD_EXCL & agent = 0))
    & (op = NONE | !phase)
    & (ack = INDICES ? !early
       : (context[ack].valid & (early ? context[ack].early > 0 : context[ack].outstanding > 0)))
  ==>
  var o: outcome_t;
      e: outcome_t;
      q: request_t;
      s: set_t;
      use_row: row_t;
      use_plru: plru_t;
      start: boolean;
  begin
    -- home agent takes the response one edge after it is offered
    if response.valid then
      undefine response;
      response.valid := false;
    end;

    if !phase then
      -- E2 of lookup k: C1 result registered, the forward register takes it
      if c1_valid then
        s := set_of(c1_request.line);
        use_row := c1_row;
        use_plru := c1_plru;
        if forward_valid & forward_set = s then
          if FORWARD then
            use_row := forward_row;
          end;
          if FORWARD_PLRU then
            use_plru := forward_plru;
          end;
        end;
        o := lookup(c1_request, use_row, use_plru, free, places, true);

        -- write stage steers the bits of a grant, for the array and the forward register alike
        if STEER & o.granted then
          o.plru := steered_bits(o.plru);
        end;

        -- sequential reference: the same request on the directory as it stands
        e := lookup(c1_request, reference.row[s], reference.plru[s], reference.free, reference.places, false);
        assert o.row = e.row "row differs from the sequential reference";
        assert o.plru = e.plru "PLRU bits differ from the sequential reference";
        assert o.response = e.response "response differs from the sequential reference";
        assert o.descriptor = e.descriptor "recall descriptor differs from the sequential reference";
        assert o.deferred = e.deferred "deferral differs from the sequential reference";
        assert !e.granted | !retired(named_way(e.plru))
          "a grant leaves the bits naming a retired way";
        reference.row[s] := e.row;
        reference.plru[s] := e.plru;
        reference.free := e.free;
        reference.places := e.places;

        free := o.free;
        places := o.places;
        if o.response.valid then
          assert !response.valid "response slot taken";
          response := o.response;
        end;
        if o.descriptor.valid then
          assert !rcl.valid "descriptor queue taken";
          rcl := o.descriptor;
        end;
        if o.deferred.valid then
          assert !def.valid "deferral queue taken";
          def := o.deferred;
        end;
        if o.deferred.valid then
          deferred_on[o.deferred.index] := true;
        end;
        if c1_request.op = COMPLETE & deferred_on[c1_request.index] then
          -- done goes behind any deferral on the index, only if there was one
          assert !def.valid "deferral queue taken";
          def.valid := true;
          def.done := true;
          def.index := c1_request.index;
          undefine def.agent;
          undefine def.line;
          undefine def.sequence;
          deferred_on[c1_request.index] := false;
        end;
        if c1_request.op = REPLAY then
          places := places + 1;
          reference.places := reference.places + 1;
        end;

        forward_valid := true;
        forward_set := s;
        forward_row := o.row;
        forward_plru := o.plru;
      else
        forward_valid := false;
        undefine forward_set;
        undefine forward_row;
        undefine forward_plru;
      end;

      -- engine works before the arbiter looks at the queues
      engine_cycle(ack, early);

      -- E0 of lookup k+1: arbiter, admission and SRAM read of the set
      -- the home agent takes every response, so only the engine-bound queues can refuse
      start := !rcl.valid & !def.valid;
      assert start | (!cpl_valid & op = NONE) "a lookup slot is refused";
      read_valid := false;
      undefine read_request;
      undefine read_row;
      undefine read_plru;
      if start & cpl_valid then
        read_valid := true;
        read_request := cpl;
        undefine cpl;
        cpl_valid := false;
      elsif start & op != NONE then
        read_valid := true;
        read_request.op := op;
        read_request.agent := agent;
        read_request.line := line;
        undefine read_request.index;
        undefine read_request.sequence;
      end;
      if read_valid then
        s := set_of(read_request.line);
        read_row := sram[s];
        read_plru := plru[s];
      end;
    else
      -- E3 of lookup k: row write and PLRU commit
      if forward_valid then
        sram[forward_set] := forward_row;
        plru[forward_set] := forward_plru;
      end;

      -- E1 of lookup k+1: corrected entries registered
      c1_valid := read_valid;
      c1_request := read_request;
      c1_row := read_row;
      if read_valid then
        c1_plru := read_plru;
      else
        undefine c1_plru;
      end;
      read_valid := false;
      undefine read_request;
      undefine read_row;
      undefine read_plru;

      engine_cycle(ack, early);
    end;
    phase := !phase;
  end;
end;

-- ownership: one holder per line in the directory, and every busy entry has its recall

invariant "a line sits in one way of its set"
  forall s: set_t do forall j: way_t do forall k: way_t do
    (j != k & (reference.row[s][j].state != D_I | reference.row[s][j].busy)
            & (reference.row[s][k].state != D_I | reference.row[s][k].busy))
      -> reference.row[s][j].line != reference.row[s][k].line
  endforall endforall endforall;

invariant "a busy entry holds an index that is not free"
  forall s: set_t do forall k: way_t do
    reference.row[s][k].busy -> !reference.free[reference.row[s][k].index]
  endforall endforall;

invariant "a retired way holds no line"
  forall s: set_t do forall k: way_t do
    retired(k) -> (reference.row[s][k].state = D_I & !reference.row[s][k].busy)
  endforall endforall;

invariant "memory matches the reference after each write edge"
  !phase -> (sram = reference.row & plru = reference.plru);

liveness "every recall and deferral can finish"
  !CHECK_LIVENESS | ((forall i: index_t do !context[i].valid endforall)
  & waiting_count = 0
  & !cpl_valid & !c1_valid & !read_valid);
