const
  FLOWS: 2;
  BINS: 2;
  QUEUE_MAX: 3;
  -- the free port with its late pulse, core reset and configuration access
  -- fits the five minutes only with a shorter queue
  FREE_QUEUE_MAX: 2;
  -- the rule reads only whether the count is zero, so a count of 1 stands
  -- for every count above zero
  OUT_MAX: 1;
  GRANT_MAX: 2;
  REPORT_DEPTH: 1;
  LAG: 6;

type
  flow_t: scalarset(FLOWS);
  bin_t: scalarset(BINS);
  quanta_t: 0..QUEUE_MAX;
  out_t: 0..OUT_MAX;
  size_t: 0..GRANT_MAX;
  -- the frame tag is kept relative to the frame being built (age 0), so the
  -- frame number drops out of the state; it wraps modulo 4 like the tag
  age_t: 0..3;
  sent_t: 1..2;
  lag_t: 0..LAG-1;
  cfg_t: 0..1;
  count_t: 0..FLOWS;
  debt_t: 0..8;
  state_t: enum {Idle, Queued, InFlight};

  word_t: record
    state: state_t;
    backlog: quanta_t;
    outstanding: out_t;
    age: age_t;
    cfg: cfg_t;
  end;

  -- the scheduler never sees when a report was sent. the model keeps it as
  -- an age like the tag (1 the current frame, 2 the frame before) only to
  -- hold every report within one frame boundary
  report_t: record
    flow: flow_t;
    quanta: quanta_t;
    sent: sent_t;
  end;

  insert_t: record
    flow: flow_t;
    bin: bin_t;
  end;

  candidate_t: record
    flow: flow_t;
    size: size_t;
  end;

  config_t: record
    write: boolean;
    flow: flow_t;
    data: cfg_t;
  end;

  onu_t: record
    queue: quanta_t;
    unused_now: debt_t;
    unused_next: debt_t;
    reported: boolean;
    waiting: array [lag_t] of quanta_t;
  end;

var
  word: array [flow_t] of word_t;
  bins: array [bin_t] of record
    count: count_t;
    slot: array [count_t] of flow_t;
  end;

  reports: array [0..REPORT_DEPTH-1] of report_t;
  report_count: 0..REPORT_DEPTH;
  inserts: array [0..FLOWS-1] of insert_t;
  insert_count: count_t;
  dequeues: array [0..FLOWS-1] of flow_t;
  dequeue_count: count_t;
  candidates: array [0..FLOWS-1] of candidate_t;
  candidate_count: count_t;

  config_request: record
    valid: boolean;
    req: config_t;
  end;
  config_response: record
    valid: boolean;
    flow: flow_t;
    data: cfg_t;
  end;
  config_written: array [flow_t] of cfg_t;

  onu: array [flow_t] of onu_t;

  -- a prompt port passes every candidate, has no rate limit or configuration
  -- access, and finishes every backlog before the frame ends. each onu
  -- reports in every frame
  prompt: boolean;

  -- the local count started a frame that the framer does not have, so the
  -- next pulse is a relock
  short: boolean;

function places(f: flow_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for b: bin_t do
    for i: count_t do
      if i < bins[b].count & bins[b].slot[i] = f then n := n + 1; endif;
    end;
  end;
  for i: 0..FLOWS-1 do
    if i < insert_count & inserts[i].flow = f then n := n + 1; endif;
    if i < dequeue_count & dequeues[i] = f then n := n + 1; endif;
    if i < candidate_count & candidates[i].flow = f then n := n + 1; endif;
  end;
  return n;
end;

function flying(f: flow_t): boolean;
begin
  return exists i: 0..FLOWS-1 do i < candidate_count & candidates[i].flow = f end;
end;

procedure send_insert(f: flow_t; b: bin_t);
begin
  inserts[insert_count].flow := f;
  inserts[insert_count].bin := b;
  insert_count := insert_count + 1;
end;

procedure send_candidate(f: flow_t; s: size_t);
begin
  candidates[candidate_count].flow := f;
  candidates[candidate_count].size := s;
  candidate_count := candidate_count + 1;
end;

procedure settle(f: flow_t; s: size_t);
var left: 0..GRANT_MAX;
begin
  left := s;
  for k: lag_t do
    if left > 0 & onu[f].waiting[LAG - 1 - k] > 0 then
      if onu[f].waiting[LAG - 1 - k] >= left then
        onu[f].waiting[LAG - 1 - k] := onu[f].waiting[LAG - 1 - k] - left;
        left := 0;
      else
        left := left - onu[f].waiting[LAG - 1 - k];
        onu[f].waiting[LAG - 1 - k] := 0;
      endif;
    endif;
  end;
end;

function smaller(a: quanta_t; b: size_t): size_t;
begin
  if a < b then return a; else return b; endif;
end;

ruleset mode: boolean do
startstate
begin
  prompt := mode;
  short := false;
  for f: flow_t do
    word[f].state := Idle;
    word[f].backlog := 0;
    word[f].outstanding := 0;
    undefine word[f].age;
    word[f].cfg := 0;
    config_written[f] := 0;
    onu[f].queue := 0;
    onu[f].unused_now := 0;
    onu[f].unused_next := 0;
    if prompt then
      onu[f].reported := false;
      for k: lag_t do onu[f].waiting[k] := 0; end;
    else
      undefine onu[f].reported;
      undefine onu[f].waiting;
    endif;
  end;
  for b: bin_t do
    bins[b].count := 0;
    undefine bins[b].slot;
  end;
  undefine reports;
  report_count := 0;
  undefine inserts;
  insert_count := 0;
  undefine dequeues;
  dequeue_count := 0;
  undefine candidates;
  candidate_count := 0;
  config_request.valid := false;
  undefine config_request.req;
  config_response.valid := false;
  undefine config_response.flow;
  undefine config_response.data;
end;
end;

-- onu side

ruleset f: flow_t do
  rule "onu data arrives"
    (prompt & onu[f].queue < QUEUE_MAX) | (!prompt & onu[f].queue < FREE_QUEUE_MAX)
  ==>
  begin
    onu[f].queue := onu[f].queue + 1;
    if prompt then onu[f].waiting[0] := onu[f].waiting[0] + 1; endif;
  end;

  rule "onu sends report"
    report_count < REPORT_DEPTH
  ==>
  begin
    reports[report_count].flow := f;
    reports[report_count].quanta := onu[f].queue;
    reports[report_count].sent := 1;
    report_count := report_count + 1;
    if prompt then onu[f].reported := true; endif;
  end;

  rule "onu uses grants of the current frame"
    onu[f].unused_now > 0
  ==>
  begin
    onu[f].queue := onu[f].queue - onu[f].unused_now;
    onu[f].unused_now := 0;
  end;
end;

-- a report crosses at most one frame boundary before it is taken. a count
-- whose tag falls two frames behind the current one is stale, and the refresh
-- clears it within that frame, before the next frame starts
rule "frame advances"
  (forall f: flow_t do onu[f].unused_now = 0 end) &
  (forall i: 0..REPORT_DEPTH-1 do i >= report_count | reports[i].sent = 1 end) &
  (!prompt | forall f: flow_t do word[f].state = Idle & onu[f].reported end)
==>
begin
  -- relock. the framer discards every grant that it holds and has not yet
  -- placed, and numbers its frames by the grants' frame field from here on.
  -- in that numbering the short frame ends here, so a report received before
  -- the pulse is taken before it or dropped
  if short then
    for f: flow_t do onu[f].unused_next := 0; end;
    undefine reports;
    report_count := 0;
    short := false;
  endif;
  for i: 0..REPORT_DEPTH-1 do
    if i < report_count then reports[i].sent := 2; endif;
  end;
  for f: flow_t do
    if word[f].outstanding > 0 then
      if word[f].age = 2 then
        word[f].outstanding := 0;
        undefine word[f].age;
      else
        word[f].age := word[f].age + 1;
      endif;
    endif;
    onu[f].unused_now := onu[f].unused_next;
    onu[f].unused_next := 0;
    if prompt then
      if onu[f].waiting[LAG - 1] > 0 then error "a prompt port leaves a quantum ungranted for LAG frames"; endif;
      for k: lag_t do
        if k < LAG - 1 then onu[f].waiting[LAG - 1 - k] := onu[f].waiting[LAG - 2 - k]; endif;
      end;
      onu[f].waiting[0] := 0;
      onu[f].reported := false;
    endif;
  end;
end;

-- report
ruleset b: bin_t; bypass: boolean do
  rule "report taken"
    report_count > 0
  ==>
  var r: report_t;
  begin
    r := reports[0];
    report_count := 0;
    undefine reports[0];

    alias w: word[r.flow] do
      -- a stale count is cleared at the frame start, so a count above zero
      -- holds a grant of the frame before, the current one or the one being
      -- built, which the report may not reflect. the report is then ignored
      if w.outstanding = 0 then
        undefine w.age;
        w.backlog := r.quanta;
      endif;

      if w.state = Idle & w.backlog > 0 then
        if bypass then
          w.state := InFlight;
          send_candidate(r.flow, smaller(w.backlog, GRANT_MAX));
        else
          w.state := Queued;
          send_insert(r.flow, b);
        endif;
      endif;
    end;
  end;
end;

-- bin lists
ruleset i: 0..FLOWS-1 do
  rule "insert taken"
    i < insert_count
  ==>
  var m: insert_t;
  begin
    m := inserts[i];
    for j: 0..FLOWS-2 do
      if j >= i & j + 1 < insert_count then inserts[j] := inserts[j + 1]; endif;
    end;
    insert_count := insert_count - 1;
    undefine inserts[insert_count];

    if word[m.flow].state != Queued then error "insert of a flow that is not queued"; endif;
    for b: bin_t do
      for k: count_t do
        if k < bins[b].count & bins[b].slot[k] = m.flow then error "insert of a flow already in a bin"; endif;
      end;
    end;
    bins[m.bin].slot[bins[m.bin].count] := m.flow;
    bins[m.bin].count := bins[m.bin].count + 1;
  end;
end;

ruleset b: bin_t do
  rule "decision dequeues a bin head"
    bins[b].count > 0
  ==>
  begin
    dequeues[dequeue_count] := bins[b].slot[0];
    dequeue_count := dequeue_count + 1;
    for k: count_t do
      if k + 1 < bins[b].count then bins[b].slot[k] := bins[b].slot[k + 1]; endif;
    end;
    bins[b].count := bins[b].count - 1;
    for k: count_t do
      if k >= bins[b].count then undefine bins[b].slot[k]; endif;
    end;
  end;
end;

-- flow table on a dequeue
ruleset b: bin_t; later: boolean do
  rule "dequeued word read"
    dequeue_count > 0 & !(prompt & later)
  ==>
  var f: flow_t;
  var s: size_t;
  begin
    f := dequeues[0];
    for j: 0..FLOWS-2 do
      if j + 1 < dequeue_count then dequeues[j] := dequeues[j + 1]; endif;
    end;
    dequeue_count := dequeue_count - 1;
    undefine dequeues[dequeue_count];

    alias w: word[f] do
      if w.state != Queued then error "dequeue of a flow that is not queued"; endif;
      s := smaller(w.backlog, GRANT_MAX);
      if s = 0 then
        w.state := Idle;
      elsif later then
        send_insert(f, b);
      else
        w.state := InFlight;
        send_candidate(f, s);
      endif;
    end;
  end;
end;

-- shaper verdict
ruleset b: bin_t; pass: boolean do
  rule "verdict returns"
    candidate_count > 0 & (pass | !prompt)
  ==>
  var c: candidate_t;
  begin
    c := candidates[0];
    for j: 0..FLOWS-2 do
      if j + 1 < candidate_count then candidates[j] := candidates[j + 1]; endif;
    end;
    candidate_count := candidate_count - 1;
    undefine candidates[candidate_count];

    alias w: word[c.flow] do
      if w.state != InFlight then error "verdict for a flow that is not in flight"; endif;
      if pass then
        if w.backlog > c.size then w.backlog := w.backlog - c.size; else w.backlog := 0; endif;
        if w.outstanding > 0 & w.age != 0 then
          w.outstanding := 0;
        endif;
        if w.outstanding + c.size > OUT_MAX then
          w.outstanding := OUT_MAX;
        else
          w.outstanding := w.outstanding + c.size;
        endif;
        w.age := 0;
        onu[c.flow].unused_next := onu[c.flow].unused_next + c.size;
        if prompt then settle(c.flow, c.size); endif;
      endif;
      if w.backlog > 0 then
        w.state := Queued;
        send_insert(c.flow, b);
      else
        w.state := Idle;
      endif;
    end;
  end;
end;

-- late pulse
-- the local count starts a frame and the pulse starts another more than 16
-- cycles later, so this frame is short. the framer and the onu stay in their
-- frame, and report ages count the framer's frames, so neither moves. the
-- framer transfers a report of the frame before within 125 us of its own
-- frame start, which comes before this frame start
rule "local count starts a frame ahead of a late pulse"
  !prompt & !short &
  (forall i: 0..REPORT_DEPTH-1 do i >= report_count | reports[i].sent = 1 end)
==>
begin
  short := true;
  for f: flow_t do
    if word[f].outstanding > 0 then
      if word[f].age = 2 then
        word[f].outstanding := 0;
        undefine word[f].age;
      else
        word[f].age := word[f].age + 1;
      endif;
    endif;
  end;
end;

-- core reset
-- the intake and every message in the port are lost, and the grants already
-- at the framer are still used. the sweep leaves each flow idle with a count
-- of 1 tagged with the frame being built, so reports are ignored until every
-- grant formed before the reset is reflected
rule "core reset and sweep"
  !prompt
==>
begin
  for f: flow_t do
    word[f].state := Idle;
    word[f].backlog := 0;
    word[f].outstanding := 1;
    word[f].age := 0;
  end;
  short := false;
  for b: bin_t do
    bins[b].count := 0;
    undefine bins[b].slot;
  end;
  undefine reports;
  report_count := 0;
  undefine inserts;
  insert_count := 0;
  undefine dequeues;
  dequeue_count := 0;
  undefine candidates;
  candidate_count := 0;
  config_request.valid := false;
  undefine config_request.req;
  config_response.valid := false;
  undefine config_response.flow;
  undefine config_response.data;
end;

-- configuration
ruleset f: flow_t; write: boolean; data: cfg_t do
  rule "configuration request sent"
    !prompt & !config_request.valid & !config_response.valid & (write | data = 0)
  ==>
  begin
    config_request.valid := true;
    config_request.req.write := write;
    config_request.req.flow := f;
    if write then config_request.req.data := data; else undefine config_request.req.data; endif;
  end;
end;

rule "configuration request served"
  config_request.valid
==>
begin
  alias r: config_request.req do
    if r.write then
      word[r.flow].cfg := r.data;
      config_written[r.flow] := r.data;
    endif;
    config_response.valid := true;
    config_response.flow := r.flow;
    config_response.data := word[r.flow].cfg;
  end;
  config_request.valid := false;
  undefine config_request.req;
end;

rule "configuration response taken"
  config_response.valid
==>
begin
  if config_response.data != config_written[config_response.flow] then
    error "configuration read is not the newest write";
  endif;
  config_response.valid := false;
  undefine config_response.flow;
  undefine config_response.data;
end;

-- ownership
invariant "each flow is in exactly one place"
  forall f: flow_t do
    (word[f].state = Idle -> places(f) = 0) &
    (word[f].state = Queued -> places(f) = 1 & !flying(f)) &
    (word[f].state = InFlight -> places(f) = 1 & flying(f))
  end;

invariant "an idle flow has no backlog"
  forall f: flow_t do word[f].state = Idle -> word[f].backlog = 0 end;

-- data
invariant "no quantum is granted twice"
  forall f: flow_t do onu[f].unused_now + onu[f].unused_next <= onu[f].queue end;

ruleset f: flow_t do
  liveness "every quantum at the onu is granted" onu[f].queue = 0;
  liveness "every flow returns to idle" word[f].state = Idle;
end;
