-- Liskeard-VCARB window-to-grant pipeline model

const
  -- Both are set by the Makefile. FAULT 0 is the design. CONFIG 1 masks a granted
  -- type for a count of cycles. CONFIG 2 masks it while the top's candidate still names
  -- the granted slot, and the pick leaves out the slot whose grant is arriving.
  CONFIG: 2;
  FAULT: 0;

  -- model scale
  DEPTH: 3;

  -- Pipeline depths in core cycles. GRANT_STAGES counts the top's output flop and the
  -- partition's input flop. TOP_STAGES counts the top's input flops behind the partition's
  -- candidate flop. READY_DELAY is taken until the RTL gives the payload landing delay.
  GRANT_STAGES: 2;
  TOP_STAGES: 1;
  READY_DELAY: 2;

  -- Cycles a granted VC and type stay masked after the grant cycle:
  -- GRANT_STAGES + 1 + TOP_STAGES.
  MASK_CYCLES: 4;

  -- Fault 2 keeps a 3-bit stamp and resolves distances up to 3, enough for a window of
  -- three that drains in order. PASS_GOAL is one more pass than the stamps resolve.
  STAMP_RANGE: 8;
  PASS_GOAL: 4;

type
  kind_t: enum { POSTED, NONPOSTED, COMPLETION };
  attr_t: enum { PLAIN, RELAXED, IDBASED };
  id_t: scalarset(2);
  trans_t: scalarset(2);
  slot_t: scalarset(DEPTH);
  position_t: 0 .. DEPTH;
  order_index_t: 0 .. DEPTH - 1;
  grant_choice_t: 0 .. 3;
  stage_t: 0 .. 8;
  mask_t: 0 .. MASK_CYCLES;
  stamp_t: 0 .. STAMP_RANGE - 1;

  packet_t: record
    kind: kind_t;
    attr: attr_t;
    id: id_t;
    trans: trans_t;
  end;

  entry_t: record
    allocated: boolean;
    present: boolean;
    ready: boolean;
    header: packet_t;
    stamp: stamp_t;
  end;

  pointer_t: record
    valid: boolean;
    slot: slot_t;
  end;

  grant_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
  end;

var
  -- partition
  window: array [slot_t] of entry_t;
  older: array [slot_t] of array [slot_t] of boolean;
  eligible: array [slot_t] of boolean;
  candidate: array [kind_t] of pointer_t;
  grant_in: array [1 .. GRANT_STAGES] of grant_t;
  landing: array [1 .. READY_DELAY] of pointer_t;
  data_owed: pointer_t;
  next_stamp: stamp_t;

  -- top
  candidate_in: array [1 .. TOP_STAGES] of array [kind_t] of pointer_t;
  mask: array [kind_t] of mask_t;
  slot_mask: array [kind_t] of pointer_t;
  open: array [kind_t] of boolean;
  egress: array [order_index_t] of slot_t;
  egress_count: position_t;

  -- arrival order of entries not yet granted, and which were granted
  order: array [order_index_t] of slot_t;
  order_count: position_t;
  granted: array [slot_t] of boolean;
  passed: 0 .. PASS_GOAL;

function grant_kind(g: grant_choice_t): kind_t;
begin
  switch g
  case 0: return POSTED;
  case 1: return NONPOSTED;
  else return COMPLETION;
  end;
end;

-- pass-matrix cell: may later entry x pass earlier entry y
function may_pass(x: packet_t; y: packet_t): boolean;
begin
  if y.kind = POSTED then
    if x.kind = NONPOSTED then
      return x.attr = IDBASED & x.id != y.id;
    end;
    return x.attr = RELAXED | (x.attr = IDBASED & x.id != y.id);
  end;
  if x.kind = COMPLETION & y.kind = COMPLETION then
    return x.trans != y.trans;
  end;
  return true;
end;

-- Legal passes, row by row from the ordering table, for the grant check.
function legal_pass(x: packet_t; y: packet_t): boolean;
begin
  switch x.kind
  case POSTED:
    switch y.kind
    case POSTED: return x.attr = RELAXED | (x.attr = IDBASED & x.id != y.id);
    case NONPOSTED: return true;
    case COMPLETION: return true;
    end;
  case NONPOSTED:
    switch y.kind
    case POSTED: return x.attr = IDBASED & x.id != y.id;
    case NONPOSTED: return true;
    case COMPLETION: return true;
    end;
  case COMPLETION:
    switch y.kind
    case POSTED: return x.attr = RELAXED | (x.attr = IDBASED & x.id != y.id);
    case NONPOSTED: return true;
    case COMPLETION: return x.trans != y.trans;
    end;
  end;
  return false;
end;

-- Age: the age matrix, or in fault 2 free-running stamps compared modulo their range.
function is_older(s: slot_t; o: slot_t): boolean;
var
  distance: 0 .. STAMP_RANGE - 1;
begin
  if FAULT = 2 then
    distance := (window[s].stamp + STAMP_RANGE - window[o].stamp) % STAMP_RANGE;
    return distance >= 1 & distance < STAMP_RANGE / 2;
  end;
  return older[s][o];
end;

-- pass matrix on the registered window
function pass_matrix(s: slot_t): boolean;
begin
  if !window[s].present then
    return FAULT = 3;
  end;
  return forall o: slot_t do
    (o != s & window[o].present & is_older(s, o)) -> may_pass(window[s].header, window[o].header)
  end;
end;

-- In configuration 2 the grant in the partition's input flop takes its slot out at once.
function arriving(s: slot_t): boolean;
begin
  return CONFIG = 2 & grant_in[GRANT_STAGES].valid & grant_in[GRANT_STAGES].slot = s;
end;

function pickable(k: kind_t; s: slot_t): boolean;
begin
  return window[s].present & window[s].ready & eligible[s] & window[s].header.kind = k
    & !arriving(s);
end;

-- slot mask of configuration 2, one cycle ahead of its register
function slot_mask_next(k: kind_t): pointer_t;
var
  result: pointer_t;
begin
  result.valid := false;
  if grant_in[1].valid & grant_in[1].kind = k then
    result.valid := true;
    result.slot := grant_in[1].slot;
  elsif slot_mask[k].valid & candidate_in[TOP_STAGES][k].valid & FAULT != 5 then
    if candidate_in[TOP_STAGES][k].slot = slot_mask[k].slot then
      result := slot_mask[k];
    end;
  end;
  return result;
end;

-- pick: oldest pickable entry of a type
function pick(k: kind_t): pointer_t;
var
  result: pointer_t;
begin
  result.valid := false;
  for s: slot_t do
    if pickable(k, s)
       & forall o: slot_t do (o != s & pickable(k, o)) -> !is_older(s, o) end then
      result.valid := true;
      result.slot := s;
    end;
  end;
  return result;
end;

-- top checks a grant against the live window and the arrival order
procedure check_grant(s: slot_t);
var
  position: position_t;
begin
  assert window[s].present "granted entry has left the window";
  assert !granted[s] "entry granted twice";
  assert window[s].ready "granted entry is not ready";
  position := DEPTH;
  for i: order_index_t do
    if i < order_count & order[i] = s then
      position := i;
    end;
  end;
  assert position != DEPTH "granted entry is not waiting";
  for i: order_index_t do
    if i < position then
      assert legal_pass(window[s].header, window[order[i]].header) "grant passes an earlier entry illegally";
    end;
  end;

  -- count passes of a waiting posted write at the head
  if position = 0 then
    passed := 0;
  elsif window[order[0]].header.kind = POSTED & passed < PASS_GOAL then
    passed := passed + 1;
  end;

  -- drop from the order list
  for i: order_index_t do
    if i >= position & i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  granted[s] := true;
end;

-- One core cycle. The link event is none, the last beat of the owed data, or a header.
procedure cycle(header: boolean; launch: boolean; p: packet_t; has_data: boolean; new_slot: slot_t;
                grant: grant_choice_t; release: boolean);
var
  decision: grant_t;
  next_eligible: array [slot_t] of boolean;
  next_candidate: array [kind_t] of pointer_t;
  leaving: grant_t;
  landed: pointer_t;
  head: slot_t;
  stage: stage_t;
  next_mask: array [kind_t] of pointer_t;
  next_open: array [kind_t] of boolean;
begin
  -- scheduler decision from registered candidates
  decision.valid := false;
  if grant != 3 then
    decision.valid := true;
    decision.kind := grant_kind(grant);
    decision.slot := candidate_in[TOP_STAGES][decision.kind].slot;
    check_grant(decision.slot);
    egress[egress_count] := decision.slot;
    egress_count := egress_count + 1;
  end;

  -- pass matrix and pick on the registered window
  for s: slot_t do
    next_eligible[s] := pass_matrix(s);
  end;
  for k: kind_t do
    next_candidate[k] := pick(k);
  end;

  -- slot mask and open flags of configuration 2, from the candidates before they shift
  if CONFIG = 2 then
    for k: kind_t do
      next_mask[k] := slot_mask_next(k);
      next_open[k] := candidate[k].valid;
      if next_mask[k].valid & candidate[k].valid then
        if candidate[k].slot = next_mask[k].slot then
          next_open[k] := false;
        end;
      end;
    end;
    slot_mask := next_mask;
    open := next_open;
  end;

  -- top input flops and counted mask
  stage := TOP_STAGES;
  while stage > 1 do
    candidate_in[stage] := candidate_in[stage - 1];
    stage := stage - 1;
  end;
  candidate_in[1] := candidate;
  candidate := next_candidate;
  for k: kind_t do
    if CONFIG = 2 then
      mask[k] := 0;
    elsif decision.valid & decision.kind = k then
      mask[k] := MASK_CYCLES;
      if FAULT = 1 then
        mask[k] := MASK_CYCLES - 1;
      end;
    elsif mask[k] > 0 & !(FAULT = 4 & k = COMPLETION) then
      mask[k] := mask[k] - 1;
    end;
  end;
  eligible := next_eligible;

  -- grant pipeline; the entry leaves the window at the edge after its grant arrives
  leaving := grant_in[GRANT_STAGES];
  stage := GRANT_STAGES;
  while stage > 1 do
    grant_in[stage] := grant_in[stage - 1];
    stage := stage - 1;
  end;
  grant_in[1] := decision;
  if leaving.valid then
    window[leaving.slot].present := false;
    undefine window[leaving.slot].ready;
    undefine older[leaving.slot];
    for s: slot_t do
      if window[s].present then
        older[s][leaving.slot] := false;
      end;
    end;
  end;

  -- packet release, in grant order, after the entry has left
  if release then
    head := egress[0];
    for i: order_index_t do
      if i + 1 < egress_count then
        egress[i] := egress[i + 1];
      end;
    end;
    egress_count := egress_count - 1;
    undefine egress[egress_count];
    undefine window[head];
    window[head].allocated := false;
    window[head].present := false;
    undefine granted[head];
  end;

  -- payload landing
  landed := landing[READY_DELAY];
  stage := READY_DELAY;
  while stage > 1 do
    landing[stage] := landing[stage - 1];
    stage := stage - 1;
  end;
  landing[1].valid := false;
  undefine landing[1].slot;
  if launch then
    landing[1] := data_owed;
    data_owed.valid := false;
    undefine data_owed.slot;
  end;
  if landed.valid then
    window[landed.slot].ready := true;
  end;

  -- header write
  if header then
    alias e: window[new_slot] do
      e.allocated := true;
      e.present := true;
      e.ready := !has_data;
      e.header := p;
      if FAULT = 2 then
        e.stamp := next_stamp;
        next_stamp := (next_stamp + 1) % STAMP_RANGE;
      end;
    end;
    for o: slot_t do
      if o != new_slot then
        older[new_slot][o] := window[o].present;
        if window[o].present then
          older[o][new_slot] := false;
        end;
      end;
    end;
    granted[new_slot] := false;
    if has_data then
      data_owed.valid := true;
      data_owed.slot := new_slot;
    end;
    order[order_count] := new_slot;
    order_count := order_count + 1;
  end;
end;

-- Configuration 2 also closes the type granted in the last cycle.
function grant_allowed(g: grant_choice_t): boolean;
begin
  if g = 3 then
    return true;
  end;
  if CONFIG = 2 then
    return candidate_in[TOP_STAGES][grant_kind(g)].valid & open[grant_kind(g)]
      & !(grant_in[1].valid & grant_in[1].kind = grant_kind(g));
  end;
  return candidate_in[TOP_STAGES][grant_kind(g)].valid & mask[grant_kind(g)] = 0;
end;

-- release needs the oldest granted entry out of the window
function release_allowed(r: boolean): boolean;
begin
  return !r | (egress_count > 0 & !window[egress[0]].present
               & forall i: 1 .. GRANT_STAGES do
                   !(grant_in[i].valid & grant_in[i].slot = egress[0])
                 end);
end;

ruleset g: grant_choice_t; r: boolean do
  rule "idle link"
    grant_allowed(g) & release_allowed(r)
  ==>
  var
    p: packet_t;
    s: slot_t;
  begin
    undefine p;
    undefine s;
    cycle(false, false, p, false, s, g, r);
  end;

  rule "last data beat"
    data_owed.valid & grant_allowed(g) & release_allowed(r)
  ==>
  var
    p: packet_t;
    s: slot_t;
  begin
    undefine p;
    undefine s;
    cycle(false, true, p, false, s, g, r);
  end;

  -- Non-posted requests come without data, and completions without ID-based ordering,
  -- to keep the model small. The message model covers both.
  ruleset s: slot_t; k: kind_t; a: attr_t; i: id_t; d: boolean do
    rule "request header"
      !data_owed.valid & !window[s].allocated & grant_allowed(g) & release_allowed(r)
      & k != COMPLETION & (k = POSTED | (a != RELAXED & !d))
    ==>
    var
      p: packet_t;
    begin
      p.kind := k;
      p.attr := a;
      p.id := i;
      cycle(true, false, p, d, s, g, r);
    end;
  end;

  ruleset s: slot_t; a: attr_t; t: trans_t; d: boolean do
    rule "completion header"
      !data_owed.valid & !window[s].allocated & grant_allowed(g) & release_allowed(r)
      & a != IDBASED
    ==>
    var
      p: packet_t;
    begin
      p.kind := COMPLETION;
      p.attr := a;
      p.trans := t;
      cycle(true, false, p, d, s, g, r);
    end;
  end;
end;

startstate "after reset"
begin
  for s: slot_t do
    window[s].allocated := false;
    window[s].present := false;
  end;
  for k: kind_t do
    candidate[k].valid := false;
    mask[k] := 0;
    slot_mask[k].valid := false;
    open[k] := false;
    for i: 1 .. TOP_STAGES do
      candidate_in[i][k].valid := false;
    end;
  end;
  for i: 1 .. GRANT_STAGES do
    grant_in[i].valid := false;
  end;
  for i: 1 .. READY_DELAY do
    landing[i].valid := false;
  end;
  data_owed.valid := false;
  egress_count := 0;
  order_count := 0;
  passed := 0;
  if FAULT = 2 then
    next_stamp := 0;
  end;
end;

-- age matrix is a strict order on present entries
invariant "age matrix orders the window"
  FAULT = 2
  | forall s: slot_t do forall o: slot_t do
      (s != o & window[s].present & window[o].present) -> (older[s][o] != older[o][s])
    end end;

-- deadlock: with grants and releases going on, the window drains
liveness "window drains"
  forall s: slot_t do !window[s].allocated end;

-- scenarios the model must reach
cover "candidate at the top names an entry that has left"
  exists k: kind_t do
    candidate_in[TOP_STAGES][k].valid & !window[candidate_in[TOP_STAGES][k].slot].present
  end;

cover "candidate at the top names an entry already granted"
  exists k: kind_t do
    candidate_in[TOP_STAGES][k].valid & window[candidate_in[TOP_STAGES][k].slot].present
    & granted[candidate_in[TOP_STAGES][k].slot]
  end;

cover "waiting posted write passed more often than the stamps resolve"
  passed = PASS_GOAL & order_count > 0;
