-- per-flow resynchronization, one message at a time

const
  FLOWS: 2;
  SLOTS: 2;
  CONFIRM_DEPTH: 2;
  MAX_CHECKS: 2;
  EVENT_DEPTH: 1;

type
  flow_t: scalarset(FLOWS);
  slot_t: scalarset(SLOTS);
  state_t: enum { OFF, TRACK, SEARCH };
  phase_t: enum { IDLE, RUN, DONE };

  -- genuine: the chain predicts real headers from now on
  -- anchored: its anchor is a real header as well
  -- live: its next predicted position lies ahead of the flow
  slot_r: record
    valid: boolean;
    held: boolean;
    relay: boolean;
    headers: 1..CONFIRM_DEPTH;
    retries: 0..MAX_CHECKS;
    genuine: boolean;
    anchored: boolean;
    live: boolean;
    checked: boolean;
  end;

  flow_r: record
    state: state_t;
    skip: boolean;
    pending: boolean;
    idle_refused: boolean;
    slot: array [slot_t] of slot_r;
  end;

  -- genuine: the checked record is a real one
  -- orphan: the chain has left its slot since the check started
  checker_r: record
    phase: phase_t;
    owner: flow_t;
    slot: slot_t;
    genuine: boolean;
    orphan: boolean;
  end;

var
  flows: array [flow_t] of flow_r;
  checker: checker_r;
  queued: 0..EVENT_DEPTH;
  reserved: boolean;

-- checker

procedure checker_idle();
begin
  checker.phase := IDLE;
  undefine checker.owner;
  undefine checker.slot;
  undefine checker.genuine;
  undefine checker.orphan;
end;

procedure release_entry();
begin
  assert reserved "release without a reservation";
  reserved := false;
end;

procedure cancel_check(f: flow_t);
begin
  if checker.phase != IDLE then
    if checker.owner = f then
      cover "a finished check is dropped" checker.phase = DONE;
      flows[f].slot[checker.slot].checked := false;
      checker_idle();
      release_entry();
    end;
  end;
end;

function checker_ready(): boolean;
begin
  return checker.phase = IDLE & queued + (reserved ? 1 : 0) < EVENT_DEPTH;
end;

-- slots

-- a check whose slot is freed runs on, and its result is dropped
procedure free_slot(f: flow_t; s: slot_t);
begin
  if flows[f].slot[s].checked then
    checker.orphan := true;
  end;
  flows[f].slot[s].valid := false;
  undefine flows[f].slot[s].held;
  undefine flows[f].slot[s].relay;
  undefine flows[f].slot[s].headers;
  undefine flows[f].slot[s].retries;
  undefine flows[f].slot[s].genuine;
  undefine flows[f].slot[s].anchored;
  undefine flows[f].slot[s].live;
  flows[f].slot[s].checked := false;
end;

procedure clear_slots(f: flow_t);
begin
  for s: slot_t do
    free_slot(f, s);
  end;
end;

-- a confirmed chain reaches its next predicted header
procedure try_check(f: flow_t; s: slot_t);
begin
  if flows[f].slot[s].headers = CONFIRM_DEPTH & !flows[f].slot[s].held then
    if checker_ready() then
      reserved := true;
      checker.phase := RUN;
      checker.owner := f;
      checker.slot := s;
      undefine checker.genuine;
      checker.orphan := false;
      flows[f].slot[s].checked := true;
    elsif checker.phase != IDLE then
      if checker.owner != f then
        cover "a chain is refused" true;
        flows[checker.owner].idle_refused := true;
      end;
    end;
  end;
end;

-- the record under check ends where its chain predicts the next header
procedure record_end(f: flow_t; s: slot_t);
begin
  if checker.phase = RUN then
    if checker.owner = f & checker.slot = s then
      checker.phase := DONE;
      checker.genuine := flows[f].slot[s].genuine;
    end;
  end;
end;

procedure advance(f: flow_t; s: slot_t);
begin
  record_end(f, s);
  if flows[f].slot[s].headers < CONFIRM_DEPTH then
    flows[f].slot[s].headers := flows[f].slot[s].headers + 1;
  end;
  try_check(f, s);
end;

procedure allocate(f: flow_t; s: slot_t; genuine: boolean; relay: boolean);
begin
  flows[f].slot[s].valid := true;
  flows[f].slot[s].held := false;
  flows[f].slot[s].relay := relay;
  flows[f].slot[s].headers := 1;
  flows[f].slot[s].retries := 0;
  flows[f].slot[s].genuine := genuine;
  flows[f].slot[s].anchored := genuine;
  flows[f].slot[s].live := true;
  flows[f].slot[s].checked := false;
end;

-- slots kept outside SEARCH no longer follow the stream, so they are
-- cleared, which also abandons a check of the flow
procedure leave_search(f: flow_t);
begin
  for s: slot_t do
    if flows[f].slot[s].valid then
      flows[f].slot[s].live := false;
    end;
  end;
  clear_slots(f);
end;

procedure resume(f: flow_t);
begin
  flows[f].state := TRACK;
  flows[f].skip := false;
  flows[f].pending := true;
  flows[f].idle_refused := false;
  leave_search(f);
end;

-- a held chain claims no header, relay or not, so its anchor, which may be
-- no header at all, cannot shut the real headers out
function claims(f: flow_t; s: slot_t): boolean;
begin
  return flows[f].slot[s].valid & !flows[f].slot[s].held;
end;

function real_claimed(f: flow_t): boolean;
begin
  return exists s: slot_t do claims(f, s) & flows[f].slot[s].genuine end;
end;

function real_relayed(f: flow_t): boolean;
begin
  return exists s: slot_t do flows[f].slot[s].valid & flows[f].slot[s].genuine & !claims(f, s) end;
end;

function real_unheld(f: flow_t): boolean;
begin
  return exists s: slot_t do flows[f].slot[s].valid & flows[f].slot[s].genuine & !flows[f].slot[s].held end;
end;

function free_slot_left(f: flow_t): boolean;
begin
  return exists s: slot_t do !flows[f].slot[s].valid end;
end;

startstate
begin
  for f: flow_t do
    flows[f].state := OFF;
    flows[f].skip := false;
    flows[f].pending := false;
    flows[f].idle_refused := false;
    for s: slot_t do
      flows[f].slot[s].checked := false;
      free_slot(f, s);
    end;
  end;
  checker_idle();
  queued := 0;
  reserved := false;
end;

-- data path messages

ruleset f: flow_t do

  rule "header at the known boundary"
    flows[f].state = TRACK
  ==>
  begin
    if flows[f].skip then
      flows[f].skip := false;
      flows[f].pending := true;
    end;
    flows[f].idle_refused := false;
  end;

  rule "loss at or before the next header"
    flows[f].state = TRACK
  ==>
  begin
    flows[f].skip := true;
    flows[f].idle_refused := false;
  end;

  rule "loss past the next header"
    flows[f].state != OFF
  ==>
  begin
    switch flows[f].state
    case TRACK:
      flows[f].state := SEARCH;
      flows[f].skip := false;
      clear_slots(f);
    case SEARCH:
      cancel_check(f);
      clear_slots(f);
    else
      error "loss in an unexpected state";
    end;
    flows[f].idle_refused := false;
  end;

  -- a real header is chained by every slot that predicts it, and takes a
  -- free slot unless one of them claims it, as a relay where held chains
  -- predict it. An imitation chain may predict it by chance. Counts are not
  -- modelled, so any genuine chain may reach its count limit here: it claims
  -- the header unless held, and its slot is freed after the allocation
  ruleset joined: slot_t; join: boolean; limit: boolean do
    rule "real header while searching"
      flows[f].state = SEARCH & !(join & limit)
    ==>
    var taken: boolean; merged: boolean; relay: boolean; dying: boolean;
    begin
      flows[f].idle_refused := false;
      merged := false;
      dying := limit & flows[f].slot[joined].valid & flows[f].slot[joined].genuine;
      if join & flows[f].slot[joined].valid then
        if !flows[f].slot[joined].genuine then
          flows[f].slot[joined].genuine := true;
          advance(f, joined);
          merged := true;
        end;
      end;
      for s: slot_t do
        if flows[f].slot[s].valid & flows[f].slot[s].genuine & !((merged | dying) & s = joined) then
          advance(f, s);
        end;
      end;
      if dying then
        record_end(f, joined);
      end;
      if !real_claimed(f) then
        relay := real_relayed(f);
        taken := false;
        for s: slot_t do
          if !taken & !flows[f].slot[s].valid then
            cover "a relay starts behind a chain with a false anchor"
              relay & exists t: slot_t do flows[f].slot[t].valid & flows[f].slot[t].genuine
                                          & !flows[f].slot[t].anchored end;
            cover "a relay starts behind a held relay"
              relay & exists t: slot_t do flows[f].slot[t].valid & flows[f].slot[t].held
                                          & flows[f].slot[t].relay end;
            allocate(f, s, true, relay);
            taken := true;
          end;
        end;
      end;
      assert real_unheld(f) | !free_slot_left(f) "a real header is left to held chains";
      if dying then
        cover "a chain is freed at its count limit" true;
        cover "a held chain is freed at its count limit" flows[f].slot[joined].held;
        free_slot(f, joined);
      end;
    end;
  end;

  -- a position that imitates a header
  ruleset s: slot_t do
    rule "imitation chained"
      flows[f].state = SEARCH
      & flows[f].slot[s].valid & !flows[f].slot[s].genuine
    ==>
    begin
      flows[f].idle_refused := false;
      advance(f, s);
    end;

    rule "imitation takes a free slot"
      flows[f].state = SEARCH & !flows[f].slot[s].valid
    ==>
    begin
      flows[f].idle_refused := false;
      allocate(f, s, false, false);
    end;

    rule "predicted position passes without a header"
      flows[f].state = SEARCH
      & flows[f].slot[s].valid & !flows[f].slot[s].genuine
    ==>
    begin
      flows[f].idle_refused := false;
      record_end(f, s);
      free_slot(f, s);
    end;
  end;

  -- check time-out: the owner got no beat while another chain was refused
  rule "check time-out"
    checker.phase = RUN & checker.owner = f & flows[f].idle_refused
  ==>
  begin
    cover "a check times out" true;
    cancel_check(f);
    flows[f].idle_refused := false;
  end;

end;

-- tag check result: only a real record can match

ruleset match: boolean do
  rule "tag check result"
    checker.phase = DONE & (match -> checker.genuine)
  ==>
  var f: flow_t; s: slot_t;
  begin
    f := checker.owner;
    s := checker.slot;
    switch flows[f].state
    case SEARCH:
      release_entry();
      if checker.orphan then
        cover "a result for a freed chain is dropped" true;
      elsif !flows[f].slot[s].valid | !flows[f].slot[s].checked then
        error "result for a chain that has left its slot";
      elsif match then
        assert flows[f].slot[s].genuine & flows[f].slot[s].live
          "resume at a position that is not a header ahead of the flow";
        flows[f].slot[s].checked := false;
        cover "resume by a tag check" true;
        cover "resume by a relay's check" flows[f].slot[s].relay;
        resume(f);
      else
        flows[f].slot[s].checked := false;
        flows[f].slot[s].retries := flows[f].slot[s].retries + 1;
        if flows[f].slot[s].retries = MAX_CHECKS then
          cover "a chain is held" true;
          flows[f].slot[s].held := true;
          assert queued < EVENT_DEPTH "no room for the exhaustion event";
          queued := queued + 1;
        end;
      end;
    else
      error "tag check result in an unexpected state";
    end;
    checker_idle();
  end;
end;

-- firmware

ruleset f: flow_t do

  rule "context write to TRACK"
    true
  ==>
  begin
    cancel_check(f);
    flows[f].state := TRACK;
    flows[f].skip := false;
    flows[f].idle_refused := false;
    leave_search(f);
  end;

  rule "context write to OFF"
    true
  ==>
  begin
    cancel_check(f);
    flows[f].state := OFF;
    flows[f].skip := false;
    flows[f].idle_refused := false;
    leave_search(f);
  end;

  -- a held chain's anchor reached firmware in its exhaustion event, and
  -- firmware names only anchors that are real headers
  ruleset s: slot_t do
    rule "resume command"
      flows[f].slot[s].valid
    ==>
    begin
      if flows[f].slot[s].held & flows[f].slot[s].anchored then
        switch flows[f].state
        case SEARCH:
          assert flows[f].slot[s].genuine & flows[f].slot[s].live
            "resume command at a position that is not a header ahead of the flow";
          cover "resume by a firmware command" true;
          cover "resume by a command at a relay's anchor" flows[f].slot[s].relay;
          cancel_check(f);
          resume(f);
        else
          error "resume command accepted outside SEARCH";
        end;
      end;
    end;
  end;

end;

-- events

ruleset f: flow_t do
  rule "resumed event posted"
    flows[f].pending & queued + (reserved ? 1 : 0) < EVENT_DEPTH
  ==>
  begin
    flows[f].pending := false;
    queued := queued + 1;
  end;
end;

rule "firmware takes an event"
  queued > 0
==>
begin
  queued := queued - 1;
end;

-- properties

invariant "the checker owner is searching"
  checker.phase != IDLE -> flows[checker.owner].state = SEARCH;

invariant "a reservation belongs to a check"
  reserved = (checker.phase != IDLE);

invariant "one anchored chain claims the real headers"
  forall f: flow_t do forall s: slot_t do forall t: slot_t do
    (s != t & claims(f, s) & claims(f, t)
     & flows[f].slot[s].anchored & flows[f].slot[t].anchored) -> false
  end end end;

liveness "the checker comes back"
  checker.phase = IDLE;

liveness "pending resume events are posted"
  forall f: flow_t do !flows[f].pending end;
