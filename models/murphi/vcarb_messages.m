-- Liskeard-VCARB message model

const
  -- Both are set by the Makefile. FAULT 0 is the design.
  CONFIG: 3;
  FAULT: 0;

  -- model scale
  NUM_VC: 1;
  DEPTH: 3;
  MAX_HDR: 2;
  QUEUE_DEPTH: 1;

type
  vc_t: 0 .. NUM_VC - 1;
  kind_t: enum { POSTED, NONPOSTED, COMPLETION };
  attr_t: enum { PLAIN, RELAXED, IDBASED };
  id_t: scalarset(2);
  trans_t: scalarset(2);
  size_t: 0 .. 1;
  slot_t: scalarset(DEPTH);
  stamp_t: 0 .. DEPTH - 1;
  position_t: 0 .. DEPTH;
  block_t: 0 .. MAX_HDR - 1;
  block_pick_t: 0 .. MAX_HDR;
  hcount_t: 0 .. DEPTH;
  dcount_t: 0 .. DEPTH;
  state_t: enum { FREE, WAITING, LEAVING };

  -- Field id is the requester ID of a request and the completer ID of a completion.
  -- Size counts data credits, and a packet with data has exactly one.
  packet_t: record
    kind: kind_t;
    attr: attr_t;
    id: id_t;
    trans: trans_t;
    size: size_t;
  end;

  -- The header store keeps header and block, the window the rest.
  entry_t: record
    state: state_t;
    ready: boolean;
    stamp: stamp_t;
    header: packet_t;
    block: block_t;
  end;

  -- Data holds the slot of the TLP whose beat was written.
  block_rec_t: record
    owner: slot_t;
    data: slot_t;
  end;

  credit_t: record
    hdr: hcount_t;
    data: dcount_t;
  end;

  ledger_t: array [vc_t] of array [kind_t] of credit_t;

  queued_t: record
    vc: vc_t;
    slot: slot_t;
  end;

var
  -- link
  link: ledger_t;
  link_busy: boolean;
  link_vc: vc_t;
  link_slot: slot_t;
  returning: ledger_t;

  -- partition
  advertised: ledger_t;
  window: array [vc_t] of array [slot_t] of entry_t;
  pool: array [vc_t] of array [kind_t] of array [block_t] of block_rec_t;

  -- top
  queue: array [0 .. QUEUE_DEPTH - 1] of queued_t;
  queue_count: 0 .. QUEUE_DEPTH;
  egress: ledger_t;

  -- fabric
  given: ledger_t;
  held: ledger_t;

  -- acceptance order, per VC, of the TLPs not yet at the fabric
  order: array [vc_t] of array [stamp_t] of slot_t;
  order_count: array [vc_t] of position_t;

-- link header credits per configuration, equal to the pool blocks
function hdr_credits(k: kind_t): hcount_t;
begin
  switch CONFIG
  case 1:
    switch k
    case POSTED: return 2;
    case NONPOSTED: return 1;
    case COMPLETION: return 0;
    end;
  case 2:
    switch k
    case POSTED: return 1;
    case NONPOSTED: return 0;
    case COMPLETION: return 2;
    end;
  else
    return 1;
  end;
end;

-- one data credit per header, as NP data credits equal NP slots
function data_credits(k: kind_t): dcount_t;
begin
  return hdr_credits(k);
end;

-- The fabric takes two posted headers but data for one, so that the data credit limits.
function fabric_hdr(k: kind_t): hcount_t;
begin
  if k = POSTED then
    return 2;
  end;
  return 1;
end;

-- To stay small, configurations 2 and 3 send posted writes only with data and
-- configuration 3 sends reads only without.
function size_allowed(k: kind_t; size: size_t): boolean;
begin
  switch k
  case POSTED: return CONFIG = 1 | size = 1;
  case NONPOSTED: return CONFIG != 3 | size = 0;
  else return true;
  end;
end;

-- pass-matrix cell: may later entry x pass earlier entry y
function may_pass(x: packet_t; y: packet_t): boolean;
begin
  if y.kind = POSTED then
    if x.kind = POSTED & FAULT = 1 then
      return true;
    end;
    if x.kind = NONPOSTED then
      return x.attr = IDBASED & x.id != y.id;
    end;
    return x.attr = RELAXED | (x.attr = IDBASED & x.id != y.id);
  end;
  if x.kind = COMPLETION & y.kind = COMPLETION then
    return x.trans != y.trans | FAULT = 5;
  end;
  return true;
end;

-- Legal passes, row by row from the ordering table, for the fabric's check.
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

-- eligible: may pass every older waiting entry of its VC
function eligible(v: vc_t; s: slot_t): boolean;
begin
  return forall o: slot_t do
    (o != s & window[v][o].state = WAITING & window[v][o].stamp < window[v][s].stamp)
      -> may_pass(window[v][s].header, window[v][o].header)
  end;
end;

function pickable(v: vc_t; k: kind_t; s: slot_t): boolean;
begin
  return window[v][s].state = WAITING & window[v][s].ready & window[v][s].header.kind = k
    & eligible(v, s);
end;

-- candidate: oldest pickable entry of its VC and type
function is_candidate(v: vc_t; k: kind_t; s: slot_t): boolean;
begin
  return pickable(v, k, s)
    & forall o: slot_t do
        (o != s & pickable(v, k, o)) -> window[v][o].stamp > window[v][s].stamp
      end;
end;

function waiting_count(v: vc_t): hcount_t;
var
  n: hcount_t;
begin
  n := 0;
  for s: slot_t do
    if window[v][s].state = WAITING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- credit held by allocated slots
function held_headers(v: vc_t; k: kind_t): hcount_t;
var
  n: hcount_t;
begin
  n := 0;
  for s: slot_t do
    if window[v][s].state != FREE then
      if window[v][s].header.kind = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held_data(v: vc_t; k: kind_t): dcount_t;
var
  n: dcount_t;
begin
  n := 0;
  for s: slot_t do
    if window[v][s].state != FREE then
      if window[v][s].header.kind = k then
        n := n + window[v][s].header.size;
      end;
    end;
  end;
  return n;
end;

-- A TLP goes to any free slot, or to any slot when none is free so that the overflow is seen.
function slot_offered(v: vc_t; s: slot_t): boolean;
begin
  return window[v][s].state = FREE | forall o: slot_t do window[v][o].state != FREE end;
end;

-- link sends a header, and the partition takes it into a free slot
procedure send_header(v: vc_t; p: packet_t; slot: slot_t);
var
  block: block_pick_t;
begin
  -- take link credit
  link[v][p.kind].hdr := link[v][p.kind].hdr - 1;
  link[v][p.kind].data := link[v][p.kind].data - p.size;

  -- check the credit the partition advertised
  assert advertised[v][p.kind].hdr >= 1 & advertised[v][p.kind].data >= p.size
    "TLP without link credit";
  advertised[v][p.kind].hdr := advertised[v][p.kind].hdr - 1;
  advertised[v][p.kind].data := advertised[v][p.kind].data - p.size;
  assert window[v][slot].state = FREE "TLP without a free window slot";

  -- take a payload block
  if p.size > 0 then
    block := MAX_HDR;
    for b: block_t do
      if block = MAX_HDR & b < hdr_credits(p.kind) & isundefined(pool[v][p.kind][b].owner) then
        block := b;
      end;
    end;
    assert block != MAX_HDR "TLP without a free payload block";
    pool[v][p.kind][block].owner := slot;
    window[v][slot].block := block;
    link_busy := true;
    link_vc := v;
    link_slot := slot;
  end;

  -- enter the window as the youngest entry
  window[v][slot].stamp := waiting_count(v);
  window[v][slot].state := WAITING;
  window[v][slot].ready := p.size = 0;
  window[v][slot].header := p;
  order[v][order_count[v]] := slot;
  order_count[v] := order_count[v] + 1;
end;

-- entry leaves the window and younger stamps close up
procedure leave(v: vc_t; s: slot_t);
begin
  for o: slot_t do
    if window[v][o].state = WAITING & window[v][o].stamp > window[v][s].stamp then
      window[v][o].stamp := window[v][o].stamp - 1;
    end;
  end;
  window[v][s].state := LEAVING;
  undefine window[v][s].stamp;
  undefine window[v][s].ready;
end;

procedure return_link_credit(v: vc_t; k: kind_t; size: size_t);
begin
  returning[v][k].hdr := returning[v][k].hdr + 1;
  returning[v][k].data := returning[v][k].data + size;
  advertised[v][k].hdr := advertised[v][k].hdr + 1;
  advertised[v][k].data := advertised[v][k].data + size;
end;

-- fabric takes a packet and checks its credit and order
procedure fabric_receive(v: vc_t; s: slot_t);
var
  position: position_t;
begin
  alias p: window[v][s].header do
    assert given[v][p.kind].hdr >= 1 & given[v][p.kind].data >= p.size
      "packet at the fabric without egress credit";
    given[v][p.kind].hdr := given[v][p.kind].hdr - 1;
    given[v][p.kind].data := given[v][p.kind].data - p.size;
    held[v][p.kind].hdr := held[v][p.kind].hdr + 1;
    held[v][p.kind].data := held[v][p.kind].data + p.size;

    -- find it in acceptance order
    position := DEPTH;
    for i: stamp_t do
      if i < order_count[v] then
        if order[v][i] = s then
          position := i;
        end;
      end;
    end;
    assert position != DEPTH "packet at the fabric that was never accepted";

    -- no illegal pass of a TLP accepted earlier
    for i: stamp_t do
      if i < position then
        assert legal_pass(p, window[v][order[v][i]].header) "packet passed an earlier one illegally";
      end;
    end;
  end;

  -- drop it from the order list
  for i: stamp_t do
    if i >= position & i + 1 < order_count[v] then
      order[v][i] := order[v][i + 1];
    end;
  end;
  order_count[v] := order_count[v] - 1;
  undefine order[v][order_count[v]];
end;

-- link: new TLPs
ruleset v: vc_t; s: slot_t; a: attr_t; i: id_t; size: size_t do
  rule "link sends posted"
    !link_busy & slot_offered(v, s) & size_allowed(POSTED, size)
    & link[v][POSTED].hdr >= 1 & link[v][POSTED].data >= size
  ==>
  var
    p: packet_t;
  begin
    p.kind := POSTED;
    p.attr := a;
    p.id := i;
    p.size := size;
    send_header(v, p, s);
  end;
end;

ruleset v: vc_t; s: slot_t; a: attr_t; i: id_t; size: size_t do
  rule "link sends non-posted"
    !link_busy & slot_offered(v, s) & a != RELAXED & size_allowed(NONPOSTED, size)
    & link[v][NONPOSTED].hdr >= 1 & link[v][NONPOSTED].data >= size
  ==>
  var
    p: packet_t;
  begin
    p.kind := NONPOSTED;
    p.attr := a;
    p.id := i;
    p.size := size;
    send_header(v, p, s);
  end;
end;

ruleset v: vc_t; s: slot_t; a: attr_t; i: id_t; t: trans_t; size: size_t do
  rule "link sends completion"
    !link_busy & slot_offered(v, s) & size_allowed(COMPLETION, size)
    & link[v][COMPLETION].hdr >= 1 & link[v][COMPLETION].data >= size
  ==>
  var
    p: packet_t;
  begin
    p.kind := COMPLETION;
    p.attr := a;
    p.id := i;
    p.trans := t;
    p.size := size;
    send_header(v, p, s);
  end;
end;

-- link: data beats of the TLP just sent
rule "link sends data"
  link_busy
==>
begin
  alias e: window[link_vc][link_slot] do
    assert e.state = WAITING & !e.ready "data beat for no waiting header";
    alias b: pool[link_vc][e.header.kind][e.block] do
      assert b.owner = link_slot & isundefined(b.data) "data beat into a block it does not own";
      b.data := link_slot;
    end;
  end;
  link_busy := false;
  undefine link_vc;
  undefine link_slot;
end;

-- partition: the last beat is in the rank, in the order the beats were sent
function landing(v: vc_t; s: slot_t): boolean;
begin
  return window[v][s].state = WAITING & !window[v][s].ready
    & !isundefined(pool[v][window[v][s].header.kind][window[v][s].block].data);
end;

ruleset v: vc_t; s: slot_t do
  rule "payload lands"
    landing(v, s)
    & forall o: slot_t do
        (o != s & landing(v, o)) -> window[v][o].stamp > window[v][s].stamp
      end
  ==>
  begin
    window[v][s].ready := true;
  end;
end;

-- link: credit update arrives
ruleset v: vc_t; k: kind_t do
  rule "credit update reaches the link"
    returning[v][k].hdr > 0 | returning[v][k].data > 0
  ==>
  begin
    link[v][k].hdr := link[v][k].hdr + returning[v][k].hdr;
    link[v][k].data := link[v][k].data + returning[v][k].data;
    assert link[v][k].hdr <= hdr_credits(k) & link[v][k].data <= data_credits(k)
      "link credit above the initial advertisement";
    returning[v][k].hdr := 0;
    returning[v][k].data := 0;
  end;
end;

-- top: grant the candidate of one VC and type
ruleset v: vc_t; k: kind_t; s: slot_t do
  rule "top grants"
    queue_count < QUEUE_DEPTH & is_candidate(v, k, s) & egress[v][k].hdr >= 1
    & (FAULT = 3 | egress[v][k].data >= window[v][s].header.size)
  ==>
  begin
    alias e: window[v][s] do
      egress[v][k].hdr := egress[v][k].hdr - 1;
      if egress[v][k].data >= e.header.size then
        egress[v][k].data := egress[v][k].data - e.header.size;
      end;
      leave(v, s);
      queue[queue_count].vc := v;
      queue[queue_count].slot := s;
      queue_count := queue_count + 1;

      -- wrong early releases
      if FAULT = 2 & e.header.size > 0 then
        undefine pool[v][k][e.block];
      end;
      if FAULT = 4 then
        return_link_credit(v, k, e.header.size);
      end;
    end;
  end;
end;

-- egress sends the oldest granted packet, then releases it in the partition
rule "egress sends"
  queue_count > 0
==>
var
  v: vc_t;
  s: slot_t;
begin
  v := queue[0].vc;
  s := queue[0].slot;
  alias e: window[v][s] do
    assert e.state = LEAVING "egress holds an entry that was not granted";

    -- payload stays with its packet
    if e.header.size > 0 then
      assert !isundefined(pool[v][e.header.kind][e.block].data) "payload missing at the fabric";
      assert pool[v][e.header.kind][e.block].data = s "payload of another packet";
    end;
    fabric_receive(v, s);

    -- release slot, space and link credit
    if e.header.size > 0 & FAULT != 2 then
      assert pool[v][e.header.kind][e.block].owner = s "released block owned by another packet";
      undefine pool[v][e.header.kind][e.block];
    end;
    if FAULT != 4 then
      return_link_credit(v, e.header.kind, e.header.size);
    end;
    undefine e;
    e.state := FREE;
  end;

  -- pop the queue
  for i: 0 .. QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- fabric frees its space and returns the credit
ruleset v: vc_t; k: kind_t do
  rule "fabric returns credit"
    held[v][k].hdr > 0
  ==>
  begin
    egress[v][k].hdr := egress[v][k].hdr + held[v][k].hdr;
    egress[v][k].data := egress[v][k].data + held[v][k].data;
    given[v][k].hdr := given[v][k].hdr + held[v][k].hdr;
    given[v][k].data := given[v][k].data + held[v][k].data;
    assert egress[v][k].hdr <= fabric_hdr(k) & egress[v][k].data <= 1
      "egress credit above the fabric's advertisement";
    held[v][k].hdr := 0;
    held[v][k].data := 0;
  end;
end;

-- After both flushes: the partition and the fabric advertise their initial credits.
startstate "after reset"
begin
  assert hdr_credits(POSTED) + hdr_credits(NONPOSTED) + hdr_credits(COMPLETION) <= DEPTH
    "header credits exceed the window";
  link_busy := false;
  queue_count := 0;
  for v: vc_t do
    order_count[v] := 0;
    for s: slot_t do
      window[v][s].state := FREE;
    end;
    for k: kind_t do
      assert hdr_credits(k) <= MAX_HDR "pool too small";
      link[v][k].hdr := 0;
      link[v][k].data := 0;
      returning[v][k].hdr := hdr_credits(k);
      returning[v][k].data := data_credits(k);
      advertised[v][k] := returning[v][k];
      egress[v][k].hdr := fabric_hdr(k);
      egress[v][k].data := 1;
      if FAULT = 6 & k = POSTED then
        egress[v][k].data := 0;
      end;
      given[v][k] := egress[v][k];
      held[v][k].hdr := 0;
      held[v][k].data := 0;
    end;
  end;
end;

-- link credit is conserved
invariant "link credit conserved"
  forall v: vc_t do forall k: kind_t do
    link[v][k].hdr + returning[v][k].hdr + held_headers(v, k) = hdr_credits(k)
    & link[v][k].data + returning[v][k].data + held_data(v, k) = data_credits(k)
  end end;

-- one owner per payload block
invariant "payload block owned by one live entry of its type"
  forall v: vc_t do forall k: kind_t do forall b: block_t do
    !isundefined(pool[v][k][b].owner)
      -> (window[v][pool[v][k][b].owner].state != FREE
          & window[v][pool[v][k][b].owner].header.kind = k
          & window[v][pool[v][k][b].owner].block = b)
  end end end;

invariant "relative stamps are a permutation"
  forall v: vc_t do forall s: slot_t do
    window[v][s].state = WAITING
      -> (window[v][s].stamp < waiting_count(v)
          & forall o: slot_t do
              (o != s & window[v][o].state = WAITING) -> window[v][o].stamp != window[v][s].stamp
            end)
  end end;

-- deadlock: with the fabric returning credit, every accepted TLP leaves
liveness "window drains"
  forall v: vc_t do forall s: slot_t do window[v][s].state = FREE end end;

-- collisions the model must reach
cover "window full"
  exists v: vc_t do
    waiting_count(v) = hdr_credits(POSTED) + hdr_credits(NONPOSTED) + hdr_credits(COMPLETION)
  end;

cover "younger entry granted past an older waiting one"
  exists v: vc_t do exists s: slot_t do exists o: slot_t do
    window[v][s].state = LEAVING & window[v][o].state = WAITING
    & exists i: stamp_t do exists j: stamp_t do
        i < j & j < order_count[v] & order[v][i] = o & order[v][j] = s
      end end
  end end end;

cover "grant waits for the data credit of a packet"
  exists v: vc_t do exists k: kind_t do exists s: slot_t do
    is_candidate(v, k, s) & egress[v][k].hdr >= 1 & egress[v][k].data < window[v][s].header.size
  end end end;

-- the collision each configuration is for
function waiting_pair(v: vc_t; older: kind_t; younger: kind_t; same_trans: boolean): boolean;
begin
  return exists s: slot_t do exists o: slot_t do
    s != o & window[v][s].state = WAITING & window[v][o].state = WAITING
    & window[v][o].header.kind = older & window[v][s].header.kind = younger
    & window[v][o].stamp < window[v][s].stamp
    & (same_trans -> window[v][o].header.trans = window[v][s].header.trans)
  end end;
end;

cover "collision of the configuration"
  exists v: vc_t do
    (CONFIG = 1 & waiting_pair(v, POSTED, POSTED, false) & waiting_pair(v, POSTED, NONPOSTED, false))
    | (CONFIG = 2 & waiting_pair(v, COMPLETION, COMPLETION, true)
       & waiting_pair(v, POSTED, COMPLETION, false))
    | (CONFIG = 3 & waiting_count(v) = 3)
  end;
