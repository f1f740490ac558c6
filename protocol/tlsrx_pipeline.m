-- context pipeline of the front end, one rule a clock cycle

const
  FLOWS: 2;

type
  flow_t: scalarset(FLOWS);
  state_t: enum { OFF, TRACK, SEARCH };
  phase_t: enum { IDLE, RUN, DONE };
  port_t: enum { NONE, WRITE_BACK, REQUEST_WRITE, FIRMWARE_WRITE, READ, REQUEST_READ };
  request_t: enum { WRITE_TRACK, WRITE_OFF, CONTEXT_READ, RESUME };
  action_t: enum { PLAIN, LOSS_BEFORE_NEXT, LOSS_PAST_NEXT, START_CHECK };

  -- context and candidate words of one flow; fresh is a ghost that is true
  -- while the copy holds every update made to the flow
  copy_r: record
    state: state_t;
    fresh: boolean;
  end;

  -- start: first beat of a run, which carries the flow's words from S1 on
  beat_r: record
    valid: boolean;
    flow: flow_t;
    start: boolean;
    copy: copy_r;
  end;

  holder_r: record
    valid: boolean;
    flow: flow_t;
    copy: copy_r;
  end;

  -- current is a ghost: no loss or firmware write of the owner since start
  checker_r: record
    phase: phase_t;
    owner: flow_t;
    match: boolean;
    current: boolean;
  end;

  firmware_r: record
    valid: boolean;
    op: request_t;
    flow: flow_t;
  end;

var
  memory: array [flow_t] of copy_r;
  s0: beat_r;
  s1: beat_r;
  s2: beat_r;
  s3: beat_r;
  live: holder_r;
  write_back: holder_r;
  request: holder_r;
  request_write: boolean;
  last: holder_r;
  checker: checker_r;
  firmware: firmware_r;
  truth: array [flow_t] of state_t;

-- idle fields

procedure clear_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.flow;
  undefine b.start;
  undefine b.copy;
end;

procedure clear_holder(var h: holder_r);
begin
  h.valid := false;
  undefine h.flow;
  undefine h.copy;
end;

procedure checker_idle();
begin
  checker.phase := IDLE;
  undefine checker.owner;
  undefine checker.match;
  undefine checker.current;
end;

procedure firmware_idle();
begin
  firmware.valid := false;
  undefine firmware.op;
  undefine firmware.flow;
end;

-- ghost bookkeeping: an update makes every other copy of the flow stale

procedure stale_beat(var b: beat_r; f: flow_t);
begin
  if b.valid then
    if b.flow = f & b.start & !isundefined(b.copy.fresh) then
      b.copy.fresh := false;
    end;
  end;
end;

procedure stale_holder(var h: holder_r; f: flow_t);
begin
  if h.valid then
    if h.flow = f then
      h.copy.fresh := false;
    end;
  end;
end;

procedure updated(f: flow_t; var c: copy_r);
begin
  memory[f].fresh := false;
  stale_beat(s1, f);
  stale_beat(s2, f);
  stale_holder(live, f);
  stale_holder(write_back, f);
  stale_holder(request, f);
  c.fresh := true;
  assert c.state = truth[f] "a copy disagrees with the flow's last update";
end;

procedure update(f: flow_t; var c: copy_r; s: state_t);
begin
  assert c.fresh "update applied to a stale copy";
  c.state := s;
  truth[f] := s;
  updated(f, c);
end;

-- a new loss, a firmware write or a resume abandons the flow's check
procedure cancel_check(f: flow_t);
begin
  if checker.phase != IDLE then
    if checker.owner = f then
      cover "a finished check is dropped" checker.phase = DONE;
      checker_idle();
    end;
  end;
end;

procedure stale_check(f: flow_t);
begin
  if checker.phase != IDLE then
    if checker.owner = f then
      checker.current := false;
    end;
  end;
end;

-- requests

procedure apply_result(var c: copy_r);
var f: flow_t;
begin
  f := checker.owner;
  assert checker.current "stale tag check result applied";
  if c.state != SEARCH then
    error "tag check result in an unexpected state";
  end;
  if checker.match then
    update(f, c, TRACK);
  else
    update(f, c, SEARCH);
  end;
  checker_idle();
end;

procedure apply_firmware(var c: copy_r);
var f: flow_t;
begin
  f := firmware.flow;
  switch firmware.op
  case WRITE_TRACK:
    stale_check(f);
    cancel_check(f);
    update(f, c, TRACK);
  case WRITE_OFF:
    stale_check(f);
    cancel_check(f);
    update(f, c, OFF);
  case CONTEXT_READ:
    assert c.fresh "context read returns a stale copy";
  case RESUME:
    if c.state = SEARCH then
      stale_check(f);
      cancel_check(f);
      update(f, c, TRACK);
    end;
  end;
  firmware_idle();
end;

function in_flight(f: flow_t): boolean;
begin
  return (live.valid & live.flow = f)
       | (s0.valid & s0.flow = f) | (s1.valid & s1.flow = f)
       | (s2.valid & s2.flow = f) | (s3.valid & s3.flow = f)
       | (write_back.valid & write_back.flow = f)
       | (request.valid & request.flow = f);
end;

function at_live(f: flow_t): boolean;
begin
  return live.valid & live.flow = f;
end;

startstate
begin
  for f: flow_t do
    memory[f].state := OFF;
    memory[f].fresh := true;
    truth[f] := OFF;
  end;
  clear_beat(s0);
  clear_beat(s1);
  clear_beat(s2);
  clear_beat(s3);
  clear_holder(live);
  clear_holder(write_back);
  clear_holder(request);
  undefine request_write;
  clear_holder(last);
  checker_idle();
  firmware_idle();
end;

-- one clock cycle

ruleset in_valid: boolean; in_flow: flow_t; action: action_t do
  rule "cycle"
    s3.valid | action = PLAIN
  ==>
  var
    port: port_t;
    advance: boolean;
    result_flow: flow_t;
    memory_result: boolean;
    memory_firmware: boolean;
    read_copy: copy_r;
    next_s0: beat_r;
    next_s1: beat_r;
    next_s2: beat_r;
    next_live: holder_r;
    next_write_back: holder_r;
    buffered: holder_r;
  begin
    buffered := write_back;

    -- requests for a flow that is nowhere in the pipeline use the memory
    memory_result := false;
    if checker.phase = DONE then
      memory_result := !in_flight(checker.owner);
    end;
    memory_firmware := false;
    if firmware.valid then
      memory_firmware := !in_flight(firmware.flow);
    end;

    -- memory port: write-back, request write, read at S0, request read
    if write_back.valid then
      port := WRITE_BACK;
    elsif request.valid then
      port := REQUEST_WRITE;
    elsif memory_firmware & (firmware.op = WRITE_TRACK | firmware.op = WRITE_OFF) then
      port := FIRMWARE_WRITE;
    elsif s0.valid & s0.start then
      port := READ;
    elsif memory_result | memory_firmware then
      port := REQUEST_READ;
    else
      port := NONE;
    end;

    advance := s0.valid & (!s0.start | port = READ);
    cover "read at S0 waits for a write" s0.valid & s0.start & !advance;

    -- S3: the beat updates the live words, then requests for the live flow
    next_live := live;
    if s3.valid then
      assert next_live.valid & next_live.flow = s3.flow "beat at S3 without its live words";
      switch action
      case PLAIN:
        update(s3.flow, next_live.copy, next_live.copy.state);
      case LOSS_BEFORE_NEXT:
        stale_check(s3.flow);
        cancel_check(s3.flow);
        update(s3.flow, next_live.copy, next_live.copy.state);
      case LOSS_PAST_NEXT:
        stale_check(s3.flow);
        cancel_check(s3.flow);
        if next_live.copy.state = OFF then
          update(s3.flow, next_live.copy, OFF);
        else
          update(s3.flow, next_live.copy, SEARCH);
        end;
      case START_CHECK:
        update(s3.flow, next_live.copy, next_live.copy.state);
        if next_live.copy.state = SEARCH & checker.phase = IDLE then
          checker.phase := RUN;
          checker.owner := s3.flow;
          undefine checker.match;
          checker.current := true;
        end;
      end;
    end;
    cover "write-back, result and firmware write wait on one flow"
      buffered.valid & checker.phase = DONE & firmware.valid
      & (buffered.flow = checker.owner & buffered.flow = firmware.flow);
    if checker.phase = DONE then
      if at_live(checker.owner) then
        cover "result applied to the live words" true;
        apply_result(next_live.copy);
      end;
    end;
    if firmware.valid then
      if at_live(firmware.flow) then
        cover "firmware write applied to the live words"
          firmware.op = WRITE_TRACK | firmware.op = WRITE_OFF;
        apply_firmware(next_live.copy);
      end;
    end;

    -- memory cycle
    switch port
    case WRITE_BACK:
      memory[write_back.flow] := write_back.copy;
      clear_holder(write_back);
    case REQUEST_WRITE:
      memory[request.flow] := request.copy;
      clear_holder(request);
      undefine request_write;
    case FIRMWARE_WRITE:
      cover "firmware write in a free memory cycle" true;
      memory[firmware.flow].fresh := true;
      apply_firmware(memory[firmware.flow]);
    case READ:
      read_copy := memory[s0.flow];
    case REQUEST_READ:
      if memory_result then
        cover "result written in free memory cycles" true;
        request.valid := true;
        request.flow := checker.owner;
        request.copy := memory[checker.owner];
        apply_result(request.copy);
      else
        request.valid := true;
        request.flow := firmware.flow;
        request.copy := memory[firmware.flow];
        if firmware.op = CONTEXT_READ then
          apply_firmware(request.copy);
          clear_holder(request);
        else
          apply_firmware(request.copy);
        end;
      end;
    case NONE:
    end;

    -- S2 to S3: a new run takes over the live words
    next_write_back := write_back;
    if s2.valid & s2.start then
      if next_live.valid then
        assert !next_write_back.valid "write-back buffer still full";
        next_write_back := next_live;
      end;
      next_live.valid := true;
      next_live.flow := s2.flow;
      next_live.copy := s2.copy;
      if buffered.valid then
        if buffered.flow = s2.flow then
          cover "write-back bypassed at S2" true;
          next_live.copy := buffered.copy;
        end;
      end;
      assert next_live.copy.fresh "new run starts from a stale copy";
    end;

    -- S1 to S2: merged with a write-back of the same flow
    next_s2 := s1;
    if s1.valid & s1.start & buffered.valid then
      if buffered.flow = s1.flow then
        cover "write-back bypassed at S1" true;
        next_s2.copy := buffered.copy;
      end;
    end;

    -- S0 to S1
    clear_beat(next_s1);
    if advance then
      next_s1 := s0;
      if s0.start then
        next_s1.copy := read_copy;
      end;
    end;

    -- ingress
    next_s0 := s0;
    if !s0.valid | advance then
      clear_beat(next_s0);
      if in_valid then
        next_s0.valid := true;
        next_s0.flow := in_flow;
        next_s0.start := !last.valid | last.flow != in_flow;
        last.valid := true;
        last.flow := in_flow;
      end;
    end;

    s3 := s2;
    undefine s3.copy;
    undefine s3.start;
    s2 := next_s2;
    if s2.valid & !s2.start then
      undefine s2.copy;
    end;
    s1 := next_s1;
    if s1.valid & !s1.start then
      undefine s1.copy;
    end;
    s0 := next_s0;
    live := next_live;
    write_back := next_write_back;
  end;
end;

-- checker and firmware between edges

ruleset match: boolean do
  rule "tag check ends"
    checker.phase = RUN
  ==>
  begin
    checker.phase := DONE;
    checker.match := match;
  end;
end;

rule "check time-out"
  checker.phase = RUN
==>
begin
  checker_idle();
end;

ruleset f: flow_t; op: request_t do
  rule "firmware request"
    !firmware.valid
  ==>
  begin
    firmware.valid := true;
    firmware.op := op;
    firmware.flow := f;
  end;
end;

-- properties

invariant "every flow has a copy with its last update"
  forall f: flow_t do
    memory[f].fresh
    | (live.valid & live.flow = f & live.copy.fresh)
    | (write_back.valid & write_back.flow = f & write_back.copy.fresh)
    | (request.valid & request.flow = f & request.copy.fresh)
  end;

invariant "memory is current for a flow outside the pipeline"
  forall f: flow_t do
    !in_flight(f) -> memory[f].fresh
  end;

invariant "the checker owner is searching"
  checker.phase != IDLE & checker.current -> truth[checker.owner] = SEARCH;

liveness "firmware requests complete"
  !firmware.valid;

liveness "tag check results are taken"
  checker.phase != DONE;
