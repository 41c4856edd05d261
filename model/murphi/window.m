-- one VC of the ordering window, one rule firing per clock cycle

const
  DEPTH: 3;
  NP_CAP: 1;
  -- places that non-posted requests and completions leave to posted requests
  P_RESERVE: 1;
  POOL: 3;
  P_QUEUE: 2;
  NP_QUEUE: 2;
  CPL_QUEUE: 2;
  DQ_SIZE: 6;
  -- true lets the pick run in the cycle that a reject is seen, so its offer misses the go-back
  PICK_DURING_GOBACK: false;
  -- true lets the other VC withdraw the offer register, never at two offers in a row
  WITHDRAW: false;
  -- true lets the pick run in the cycle that the offer register is withdrawn
  PICK_DURING_WITHDRAW: false;
  -- true holds every non-posted and completion credit, so only posted requests can leave
  HELD_CREDIT: false;

type
  entry_t: scalarset(DEPTH);
  count_t: 0..DEPTH;
  slot_t: scalarset(POOL);
  class_t: enum {P, NP, CPL};
  place_t: enum {FREE, WAITING, ADMITTED, GONE};
  stage_t: 1..4;
  arrival_t: 0..8;

  tlp_rec: record
    place: place_t;
    cls: class_t;
    relax: boolean;
    txn: boolean;
  end;

  entry_rec: record
    valid: boolean;
    offered: boolean;
    slot: slot_t;
  end;

  offer_rec: record
    valid: boolean;
    entry: entry_t;
    first: boolean;
  end;

  stage_rec: record
    valid: boolean;
    entry: entry_t;
    granted: boolean;
  end;

var
  -- ingress queues of the VC and the arrival order, as a ghost
  tlp: array[slot_t] of tlp_rec;
  earlier: array[slot_t] of array[slot_t] of boolean;

  -- window tables
  ent: array[entry_t] of entry_rec;
  older: array[entry_t] of array[entry_t] of boolean;
  block: array[entry_t] of array[entry_t] of boolean;
  win_free: count_t;
  win_np: count_t;

  -- offer register and in-flight record
  ofr: offer_rec;
  stage: array[stage_t] of stage_rec;
  first_pending: boolean;
  -- the last offer was withdrawn for the other VC's offer to the same egress port, so the next
  -- one goes to the pins, since the VCs take turns
  withdrawn: boolean;

  -- allocator and departure queue
  reject_mode: boolean;
  dq_used: 0..DQ_SIZE;

-- later TLP x must not pass earlier TLP y (same egress port)
function no_pass(x: tlp_rec; y: tlp_rec): boolean;
begin
  if y.cls = P then
    return !x.relax;
  end;
  if y.cls = CPL & x.cls = CPL then
    return x.txn = y.txn;
  end;
  return false;
end;

function live(s: slot_t): boolean;
begin
  return tlp[s].place != FREE;
end;

function queue_used(c: class_t): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for s: slot_t do
    if live(s) then
      if tlp[s].cls = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queue_size(c: class_t): 0..POOL;
begin
  switch c
  case P: return P_QUEUE;
  case NP: return NP_QUEUE;
  else return CPL_QUEUE;
  end;
end;

function pool_full(): boolean;
begin
  for s: slot_t do
    if !live(s) then
      return false;
    end;
  end;
  return true;
end;

function pending(j: entry_t): boolean;
begin
  return ent[j].valid & !ent[j].offered;
end;

function eligible(i: entry_t; hint_p: boolean; hint_np: boolean; hint_cpl: boolean): boolean;
var hint: boolean;
begin
  if !pending(i) then
    return false;
  end;
  switch tlp[ent[i].slot].cls
  case P: hint := hint_p;
  case NP: hint := hint_np;
  else hint := hint_cpl;
  end;
  if !hint then
    return false;
  end;
  for j: entry_t do
    if j != i & pending(j) then
      if block[i][j] then
        return false;
      end;
    end;
  end;
  return true;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !ent[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function np_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if ent[e].valid then
      if tlp[ent[e].slot].cls = NP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a TLP of class later may be admitted ahead of a waiting TLP of class earlier
function may_pass(later: class_t; earlier: class_t): boolean;
begin
  if earlier = NP then
    return later != NP;
  end;
  if earlier = CPL then
    return later = P;
  end;
  return false;
end;

function admissible(c: class_t): boolean;
begin
  if c = P then
    return win_free > 0;
  end;
  if c = NP then
    return win_free > P_RESERVE & win_np < NP_CAP;
  end;
  return win_free > P_RESERVE;
end;

function posted_gone(): boolean;
begin
  for s: slot_t do
    if live(s) then
      if tlp[s].cls = P then
        return false;
      end;
    end;
  end;
  return true;
end;

function held_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if ent[e].valid then
      if tlp[ent[e].slot].cls != P then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function arrival_class(a: arrival_t): class_t;
begin
  if a <= 2 then
    return P;
  elsif a <= 4 then
    return NP;
  end;
  return CPL;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if ofr.valid then
    n := n + 1;
  end;
  for k: stage_t do
    if stage[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure forget_entry(e: entry_t);
begin
  undefine ent[e];
  ent[e].valid := false;
  for j: entry_t do
    undefine older[e][j];
    undefine older[j][e];
    undefine block[e][j];
    undefine block[j][e];
  end;
end;

startstate "reset"
  undefine tlp;
  for s: slot_t do
    tlp[s].place := FREE;
  end;
  undefine earlier;
  undefine ent;
  for e: entry_t do
    ent[e].valid := false;
  end;
  undefine older;
  undefine block;
  win_free := DEPTH;
  win_np := 0;
  undefine ofr;
  ofr.valid := false;
  undefine stage;
  for k: stage_t do
    stage[k].valid := false;
  end;
  first_pending := false;
  withdrawn := false;
  reject_mode := false;
  dq_used := 0;
end;

-- inputs of one cycle: an arriving TLP (0 none, 1-2 P, 3-4 NP, 5-8 Cpl), whether the offer
-- register is withdrawn for the other VC, whether an offer judged normally is granted (egress
-- credit and arbitration), the credit hints as the pick sees them, of any age, and an output
-- drain
ruleset arrival: arrival_t; out: boolean; win: boolean; hint_p: boolean; hint_np: boolean; hint_cpl: boolean;
        drain: boolean do
rule "cycle"
  (out -> (WITHDRAW & ofr.valid & !withdrawn))
  & (win -> (ofr.valid & !out & (!reject_mode | ofr.first)))
  & (drain -> dq_used > 0)
  & (HELD_CREDIT -> (!hint_np & !hint_cpl))
  & (arrival != 0 -> (!pool_full() & queue_used(arrival_class(arrival)) < queue_size(arrival_class(arrival))))
==>
var
  answer: stage_rec;
  grant_now: boolean;
  reject_now: boolean;
  found: boolean;
  pick: entry_t;
  go: boolean;
  granted_new: boolean;
  fresh: tlp_rec;
  new_slot: slot_t;
  has_new: boolean;
  blocked: boolean;
  candidate: slot_t;
  admit: boolean;
  free_entry: entry_t;
  oldest_eligible: boolean;
  elig: array[entry_t] of boolean;
  departing: slot_t;
  moved: boolean;
begin
  -- answer of the offer made four cycles ago
  answer := stage[4];
  grant_now := answer.valid & answer.granted;
  reject_now := answer.valid & !answer.granted;

  -- pick from stored bits
  for i: entry_t do
    elig[i] := eligible(i, hint_p, hint_np, hint_cpl);
  end;
  found := false;
  for i: entry_t do
    if elig[i] then
      oldest_eligible := true;
      for j: entry_t do
        if j != i & elig[j] then
          if older[i][j] then
            oldest_eligible := false;
          end;
        end;
      end;
      if oldest_eligible then
        assert !found "two oldest eligible entries";
        found := true;
        pick := i;
      end;
    end;
  end;
  go := found & DQ_SIZE - dq_used >= in_flight() + 1 & (PICK_DURING_GOBACK | !reject_now)
        & (PICK_DURING_WITHDRAW | !out);

  -- allocator judges the offer on the pins
  granted_new := false;
  if ofr.valid & !out then
    if !reject_mode | ofr.first then
      granted_new := win;
      reject_mode := !granted_new;
    end;
  end;

  -- a withdrawn offer never reaches the allocator: its entry is offered again later, and its
  -- first-after-reject flag goes with the next offer
  if out then
    assert ent[ofr.entry].valid & ent[ofr.entry].offered "withdrawal of an entry that is not offered";
    ent[ofr.entry].offered := false;
    if ofr.first then
      first_pending := true;
    end;
    withdrawn := true;
  elsif ofr.valid then
    withdrawn := false;
  end;

  -- arrival joins its queue as the youngest TLP of the VC
  has_new := false;
  if arrival != 0 then
    fresh.place := WAITING;
    fresh.relax := arrival = 2 | arrival = 4 | arrival = 6 | arrival = 8;
    fresh.cls := arrival_class(arrival);
    if fresh.cls = CPL then
      fresh.txn := arrival >= 7;
    end;
    for s: slot_t do
      if !has_new & !live(s) then
        has_new := true;
        new_slot := s;
      end;
    end;
    for s: slot_t do
      if live(s) then
        earlier[new_slot][s] := true;
        earlier[s][new_slot] := false;
      end;
    end;
    tlp[new_slot] := fresh;
  end;

  -- admission: the oldest waiting TLP that its class's limits let in and that passes only
  -- older waiting TLPs that it may pass
  admit := false;
  for s: slot_t do
    if tlp[s].place = WAITING then
      if admissible(tlp[s].cls) then
        blocked := false;
        for y: slot_t do
          if tlp[y].place = WAITING & y != s then
            if earlier[s][y] & !may_pass(tlp[s].cls, tlp[y].cls) then
              blocked := true;
            end;
          end;
        end;
        if !blocked then
          if !admit then
            admit := true;
            candidate := s;
          elsif earlier[candidate][s] then
            candidate := s;
          end;
        end;
      end;
    end;
  end;

  if admit then
    found := false;
    for e: entry_t do
      if !found & !ent[e].valid then
        found := true;
        free_entry := e;
      end;
    end;
    assert found "admission without a free entry";
    for j: entry_t do
      if ent[j].valid then
        older[free_entry][j] := true;
        older[j][free_entry] := false;
        block[free_entry][j] := no_pass(tlp[candidate], tlp[ent[j].slot]);
        block[j][free_entry] := false;
      end;
    end;
    ent[free_entry].valid := true;
    ent[free_entry].offered := false;
    ent[free_entry].slot := candidate;
    tlp[candidate].place := ADMITTED;
    win_free := win_free - 1;
    if tlp[candidate].cls = NP then
      win_np := win_np + 1;
    end;
  end;

  -- departure on grant
  if grant_now then
    assert ent[answer.entry].valid & ent[answer.entry].offered "grant for an entry that is not offered";
    departing := ent[answer.entry].slot;
    assert tlp[departing].place = ADMITTED "departure of a TLP that is not in the window";
    for s: slot_t do
      if live(s) & s != departing then
        if earlier[departing][s] then
          if no_pass(tlp[departing], tlp[s]) then
            assert tlp[s].place = GONE "TLP passed one that it must not pass";
          end;
        end;
      end;
    end;
    tlp[departing].place := GONE;
    undefine tlp[departing].relax;
    undefine tlp[departing].txn;
    assert dq_used < DQ_SIZE "departure queue overflow";
    dq_used := dq_used + 1;
    win_free := win_free + 1;
    if tlp[departing].cls = NP then
      win_np := win_np - 1;
    end;
    forget_entry(answer.entry);
  end;

  -- go-back: every offered entry is in flight behind the rejected one
  if reject_now then
    assert ent[answer.entry].valid & ent[answer.entry].offered "reject for an entry that is not offered";
    for e: entry_t do
      if ent[e].valid then
        ent[e].offered := false;
      end;
    end;
    first_pending := true;
  end;

  -- in-flight record shifts towards the answer; the allocator has judged every offer in it
  -- already, so a cancelled offer only has to be seen to be a reject and is then dropped
  for k: stage_t do
    if k < 4 then
      stage[5 - k] := stage[4 - k];
    end;
  end;
  if ofr.valid & !out then
    stage[1].valid := true;
    stage[1].entry := ofr.entry;
    stage[1].granted := granted_new;
  else
    undefine stage[1];
    stage[1].valid := false;
  end;
  if reject_now then
    for k: stage_t do
      if stage[k].valid then
        assert !stage[k].granted "grant for a cancelled offer";
      end;
      undefine stage[k];
      stage[k].valid := false;
    end;
  end;
  if go then
    assert ent[pick].valid "picked entry left in the same cycle";
    ofr.valid := true;
    ofr.entry := pick;
    ofr.first := first_pending;
    ent[pick].offered := true;
    if !reject_now then
      first_pending := false;
    end;
  else
    undefine ofr;
    ofr.valid := false;
  end;

  -- output
  if drain then
    dq_used := dq_used - 1;
  end;

  -- in-order release: a queue head that has left frees its place
  moved := true;
  while moved do
    moved := false;
    for s: slot_t do
      if tlp[s].place = GONE then
        found := false;
        for y: slot_t do
          if live(y) & y != s then
            if tlp[y].cls = tlp[s].cls & earlier[s][y] then
              found := true;
            end;
          end;
        end;
        if !found then
          for y: slot_t do
            undefine earlier[s][y];
            undefine earlier[y][s];
          end;
          undefine tlp[s];
          tlp[s].place := FREE;
          moved := true;
        end;
      end;
    end;
  end;
end;
end;

invariant "window counts match the entries"
  win_free = free_entries() & win_np = np_entries();

invariant "NP entries within the cap"
  win_np <= NP_CAP;

invariant "non-posted requests and completions leave the reserve"
  held_entries() <= DEPTH - P_RESERVE;

liveness "the window drains"
  HELD_CREDIT | forall s: slot_t do tlp[s].place = FREE end;

liveness "posted requests leave"
  !HELD_CREDIT | posted_gone();
