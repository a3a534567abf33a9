-- sizes
const
  BANK_COUNT: 2;
  SLOT_COUNT: 2;
  PAGE_COUNT: 2;

type
  bank_t: 0 .. BANK_COUNT - 1;
  slot_t: 0 .. SLOT_COUNT - 1;
  page_t: 0 .. PAGE_COUNT - 1;
  wait_t: 0 .. BANK_COUNT + 1;

  -- the broadcast range of a cycle: one page or nothing, of either kind
  range_kind_t: enum { RANGE_NONE, RANGE_INVALIDATE, RANGE_WALK_FENCE };

  range_t: record
    kind: range_kind_t;
    page: page_t;
  end;

  -- a bank's input in a cycle: nothing new, or a new walk request on a page
  bank_action_t: enum { BANK_IDLE, BANK_OFFER_0, BANK_OFFER_1 };

  -- the bank pins and the bank's own record of its miss entries
  bank_state_t: record
    valid: boolean;
    page: page_t;
    marked: boolean;
    sent: boolean;
    sent_page: page_t;
    sent_marked: boolean;
    waited: wait_t;
  end;

  offer_t: record
    valid: boolean;
    page: page_t;
    marked: boolean;
  end;

  stage_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
  end;

  walk_slot_t: record
    busy: boolean;
    page: page_t;
    marked: boolean;
  end;

var
  bank: array [bank_t] of bank_state_t;
  offer: array [bank_t] of offer_t;
  offer_range: range_t;
  grant: stage_t;
  ready: stage_t;
  take: stage_t;
  request_last: bank_t;
  slot: array [slot_t] of walk_slot_t;

function covers(r: range_t; p: page_t): boolean;
begin
  if r.kind = RANGE_NONE then
    return false;
  end;
  return r.page = p;
end;

function held(s: slot_t): boolean;
begin
  return (grant.valid & grant.slot = s) | (ready.valid & ready.slot = s) | (take.valid & take.slot = s);
end;

function in_window(b: bank_t): boolean;
begin
  return (grant.valid & grant.bank = b) | (ready.valid & ready.bank = b) | (take.valid & take.bank = b);
end;

-- one core_clk cycle: every register loads from the state at its start
procedure cycle(r: range_t; action: array [bank_t] of bank_action_t; finish: array [slot_t] of boolean);
var
  next_bank: array [bank_t] of bank_state_t;
  next_offer: array [bank_t] of offer_t;
  next_grant: stage_t;
  next_slot: array [slot_t] of walk_slot_t;
  offer_hit: array [bank_t] of boolean;
  transfer: boolean;
  open_slot: boolean;
  pick_slot: slot_t;
  pick_found: boolean;
  pick_bank: bank_t;
  candidate: bank_t;
  taken_mark: boolean;
begin
  next_bank := bank;
  next_offer := offer;
  next_slot := slot;

  -- compares of the cycle
  for b: bank_t do
    offer_hit[b] := false;
    if offer[b].valid then
      offer_hit[b] := covers(offer_range, offer[b].page);
    end;
  end;

  -- the banks mark their entries for every range of the cycle, offered or sent
  for b: bank_t do
    if bank[b].valid then
      if covers(r, bank[b].page) then
        next_bank[b].marked := true;
      end;
    end;
    if bank[b].sent then
      if covers(r, bank[b].sent_page) then
        next_bank[b].sent_marked := true;
      end;
    end;
  end;

  -- take cycle
  for b: bank_t do
    assert !bank[b].sent | (take.valid & take.bank = b) "transfer not taken in the cycle after it";
  end;
  if take.valid then
    if offer[take.bank].valid then
      assert bank[take.bank].sent "take without a transfer";
      assert offer[take.bank].page = bank[take.bank].sent_page "take of another request than the one transferred";
      cover "take marked by the range of the cycles before the transfer" offer[take.bank].marked;
      cover "take marked by the range of the transfer cycle" offer_hit[take.bank] & !offer[take.bank].marked;
      cover "take marked by the range of the take cycle" covers(r, offer[take.bank].page) &
        !offer[take.bank].marked & !offer_hit[take.bank];
      cover "walk fence over an offer that is taken" offer_range.kind = RANGE_WALK_FENCE & offer_hit[take.bank];
      assert !slot[take.slot].busy "take into a busy slot";
      taken_mark := offer[take.bank].marked | offer_hit[take.bank] | covers(r, offer[take.bank].page);
      assert taken_mark = next_bank[take.bank].sent_marked "walk marked otherwise than its bank entry";
      next_slot[take.slot].busy := true;
      next_slot[take.slot].page := offer[take.bank].page;
      next_slot[take.slot].marked := taken_mark;
    else
      cover "grant gone to waste" true;
      assert !bank[take.bank].sent "transfer lost at a take";
    end;
    next_bank[take.bank].sent := false;
    next_bank[take.bank].sent_marked := false;
  end;

  -- walk slots mark and end
  for s: slot_t do
    if slot[s].busy then
      if covers(r, slot[s].page) then
        next_slot[s].marked := true;
      end;
      if finish[s] then
        next_slot[s].busy := false;
        next_slot[s].marked := false;
      end;
    end;
  end;

  -- grant from the offers and the open slots
  pick_found := false;
  pick_slot := 0;
  for s: slot_t do
    if !pick_found & !slot[s].busy & !held(s) then
      pick_found := true;
      pick_slot := s;
    end;
  end;
  open_slot := pick_found;
  pick_found := false;
  pick_bank := 0;
  for step: 1 .. BANK_COUNT do
    candidate := (request_last + step) % BANK_COUNT;
    if !pick_found & offer[candidate].valid & !in_window(candidate) then
      pick_found := true;
      pick_bank := candidate;
    end;
  end;
  undefine next_grant;
  next_grant.valid := open_slot & pick_found;
  if next_grant.valid then
    next_grant.bank := pick_bank;
    next_grant.slot := pick_slot;
    request_last := pick_bank;
  end;

  -- a bank that is offered, outside its window, with a slot open, is granted within BANK_COUNT cycles
  for b: bank_t do
    if offer[b].valid & !in_window(b) & open_slot & !(next_grant.valid & next_grant.bank = b) then
      assert bank[b].waited < BANK_COUNT "offer starved";
      next_bank[b].waited := bank[b].waited + 1;
    else
      next_bank[b].waited := 0;
    end;
  end;

  -- offers with their marks
  for b: bank_t do
    next_offer[b].marked := offer[b].valid & !(take.valid & take.bank = b) & (offer[b].marked | offer_hit[b]);
    next_offer[b].valid := bank[b].valid;
    if bank[b].valid then
      next_offer[b].page := bank[b].page;
    else
      undefine next_offer[b].page;
    end;
  end;

  -- bank pins: transfer, withdrawal, next request
  for b: bank_t do
    transfer := bank[b].valid & ready.valid & ready.bank = b;
    if transfer then
      assert !bank[b].sent "second transfer before the take";
      next_bank[b].sent := true;
      next_bank[b].sent_page := bank[b].page;
      next_bank[b].sent_marked := next_bank[b].marked;
    end;
    if bank[b].valid & !transfer then
      if r.kind = RANGE_INVALIDATE & r.page = bank[b].page then
        cover "request withdrawn inside its bank's window" in_window(b);
        next_bank[b].valid := false;
        undefine next_bank[b].page;
        next_bank[b].marked := false;
      end;
    else
      if action[b] = BANK_IDLE then
        next_bank[b].valid := false;
        undefine next_bank[b].page;
        next_bank[b].marked := false;
      else
        next_bank[b].valid := true;
        next_bank[b].page := (action[b] = BANK_OFFER_0 ? 0 : 1);
        next_bank[b].marked := false;
      end;
    end;
  end;

  -- registers
  bank := next_bank;
  offer := next_offer;
  if r.kind = RANGE_NONE then
    undefine offer_range;
    offer_range.kind := RANGE_NONE;
  else
    offer_range := r;
  end;
  take := ready;
  ready := grant;
  grant := next_grant;
  slot := next_slot;
  for s: slot_t do
    if !slot[s].busy then
      undefine slot[s].page;
    end;
  end;
  for b: bank_t do
    if !bank[b].sent then
      undefine bank[b].sent_page;
    end;
  end;
end;

startstate
begin
  undefine bank;
  for b: bank_t do
    bank[b].valid := false;
    bank[b].marked := false;
    bank[b].sent := false;
    bank[b].sent_marked := false;
    bank[b].waited := 0;
  end;
  undefine offer;
  for b: bank_t do
    offer[b].valid := false;
    offer[b].marked := false;
  end;
  undefine offer_range;
  offer_range.kind := RANGE_NONE;
  undefine grant;
  grant.valid := false;
  undefine ready;
  ready.valid := false;
  undefine take;
  take.valid := false;
  request_last := BANK_COUNT - 1;
  undefine slot;
  for s: slot_t do
    slot[s].busy := false;
    slot[s].marked := false;
  end;
end;

-- one rule for each set of inputs in the cycle
ruleset kind: range_kind_t; page: page_t; action0: bank_action_t; action1: bank_action_t;
        finish0: boolean; finish1: boolean do
  rule "cycle"
    (kind != RANGE_NONE | page = 0)
  ==>
  var
    r: range_t;
    action: array [bank_t] of bank_action_t;
    finish: array [slot_t] of boolean;
  begin
    r.kind := kind;
    r.page := page;
    action[0] := action0;
    action[1] := action1;
    finish[0] := finish0;
    finish[1] := finish1;
    cycle(r, action, finish);
  end;
end;

invariant "slot held by two stages"
  forall s: slot_t do
    ((grant.valid & grant.slot = s) ? 1 : 0) + ((ready.valid & ready.slot = s) ? 1 : 0) +
    ((take.valid & take.slot = s) ? 1 : 0) <= 1
  end;

invariant "busy slot held by a stage"
  forall s: slot_t do
    slot[s].busy -> !held(s)
  end;

invariant "bank granted again inside its window"
  !(grant.valid & ready.valid & grant.bank = ready.bank) &
  !(grant.valid & take.valid & grant.bank = take.bank) &
  !(ready.valid & take.valid & ready.bank = take.bank);
