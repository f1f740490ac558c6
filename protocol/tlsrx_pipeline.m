-- context pipeline of the front end and tracker, one rule a clock cycle

const
  FLOWS: 2;
  DEPTH: 3;
  PATIENCE: 8;

type
  flow_t: scalarset(FLOWS);
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  state_t: enum { TRACK, SEARCH };
  phase_t: enum { CHECK_IDLE, RUNNING, RESULT };
  request_t: enum { REQUEST_IDLE, PENDING, LIVE, FETCH, APPLY };
  op_t: enum { WRITE, CONTEXT_READ, RESUME, MATCH, MISS };
  action_t: enum { PLAIN, START_CHECK, FREE_CHECKED_SLOT };

  -- context and candidate words of one flow; fresh is a ghost that is true
  -- while the copy holds every update made to the flow
  copy_r: record
    state: state_t;
    fresh: boolean;
  end;

  beat_r: record
    valid: boolean;
    flow: flow_t;
    first: boolean;
    loss: boolean;
  end;

  word_r: record
    valid: boolean;
    flow: flow_t;
    copy: copy_r;
  end;

  -- found: a resume command names a held chain; ready: what the tracker
  -- prepared for the request in the cycle before it applies it
  request_r: record
    state: request_t;
    result: boolean;
    op: op_t;
    flow: flow_t;
    found: boolean;
    ready: boolean;
  end;

  firmware_r: record
    valid: boolean;
    op: op_t;
    flow: flow_t;
    found: boolean;
  end;

  -- current is a ghost: the check's flow has not lost data, been rewritten
  -- or lost the chain since the check started
  checker_r: record
    phase: phase_t;
    owner: flow_t;
    match: boolean;
    current: boolean;
  end;

var
  memory: array [flow_t] of copy_r;
  s0: beat_r;
  s1: beat_r;
  s2: beat_r;
  s3: beat_r;
  last: word_r;
  in_ready: boolean;
  read_data: word_r;
  pending: word_r;
  live: word_r;
  retired: word_r;
  buffer: array [entry_t] of word_r;
  count: count_t;
  request: request_r;
  result_block: boolean;
  firmware: firmware_r;
  checker: checker_r;
  alive: boolean;
  check_flow: flow_t;
  truth: array [flow_t] of state_t;
  waited: 0..PATIENCE;

-- idle fields

procedure clear_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.flow;
  undefine b.first;
  undefine b.loss;
end;

procedure clear_word(var w: word_r);
begin
  w.valid := false;
  undefine w.flow;
  undefine w.copy;
end;

procedure request_idle();
begin
  request.state := REQUEST_IDLE;
  undefine request.result;
  undefine request.op;
  undefine request.flow;
  undefine request.found;
  undefine request.ready;
end;

procedure firmware_idle();
begin
  firmware.valid := false;
  undefine firmware.op;
  undefine firmware.flow;
  undefine firmware.found;
end;

procedure checker_idle();
begin
  checker.phase := CHECK_IDLE;
  undefine checker.owner;
  undefine checker.match;
  undefine checker.current;
end;

-- ghost bookkeeping: an update makes every other copy of the flow stale

-- a stale copy keeps no state, so that a read of it is an error as well
procedure stale_copy(var c: copy_r);
begin
  c.fresh := false;
  undefine c.state;
end;

procedure stale_word(var w: word_r; f: flow_t);
begin
  if w.valid then
    if w.flow = f then
      stale_copy(w.copy);
    end;
  end;
end;

procedure update(f: flow_t; var c: copy_r; s: state_t);
begin
  assert c.fresh "update applied to a stale copy";
  stale_copy(memory[f]);
  stale_word(read_data, f);
  stale_word(pending, f);
  stale_word(live, f);
  stale_word(retired, f);
  for e: entry_t do
    if e < count then
      stale_word(buffer[e], f);
    end;
  end;
  c.state := s;
  c.fresh := true;
  truth[f] := s;
end;

-- ghost: the running check no longer stands for its flow
procedure check_stale(f: flow_t);
begin
  if checker.phase != CHECK_IDLE then
    if checker.owner = f then
      checker.current := false;
    end;
  end;
end;

-- chk_cancel abandons a running check, never a finished one
procedure cancel(f: flow_t);
begin
  if checker.phase = RUNNING then
    if checker.owner = f then
      cover "a running check is cancelled" true;
      checker_idle();
    end;
  end;
end;

-- a request on one copy: returns whether it changed the flow
function apply(f: flow_t; var c: copy_r; op: op_t; ok: boolean): boolean;
begin
  switch op
  case WRITE:
    check_stale(f);
    update(f, c, TRACK);
    return true;
  case CONTEXT_READ:
    assert c.fresh "context read returns a stale copy";
    return false;
  case RESUME:
    if ok then
      check_stale(f);
      update(f, c, TRACK);
    end;
    return ok;
  case MATCH:
    if ok then
      assert checker.current "stale tag check result applied";
      cover "a match is applied" true;
      update(f, c, TRACK);
    else
      assert !checker.current | c.state != SEARCH "tag check result of a current check dropped";
      cover "a stale match is dropped" true;
    end;
    return ok;
  case MISS:
    if ok then
      assert checker.current "stale tag check result applied";
      update(f, c, c.state);
    else
      assert !checker.current "tag check result of a current check dropped";
    end;
    return ok;
  end;
end;

function rewrites(op: op_t; ok: boolean): boolean;
begin
  return op = WRITE | (op = RESUME & ok);
end;

-- the tracker's conditions for a request, on the state it will apply to
function request_ok(op: op_t; found: boolean; search: boolean; check_live: boolean): boolean;
begin
  switch op
  case RESUME:
    return found & search;
  case MATCH:
    return search & check_live;
  case MISS:
    return check_live;
  else
    return true;
  end;
end;

function in_buffer(f: flow_t): boolean;
begin
  return exists e: entry_t do e < count & buffer[e].flow = f end;
end;

startstate
begin
  for f: flow_t do
    memory[f].state := TRACK;
    memory[f].fresh := true;
    truth[f] := TRACK;
  end;
  clear_beat(s0);
  clear_beat(s1);
  clear_beat(s2);
  clear_beat(s3);
  clear_word(last);
  in_ready := true;
  clear_word(read_data);
  clear_word(pending);
  clear_word(live);
  clear_word(retired);
  for e: entry_t do
    clear_word(buffer[e]);
  end;
  count := 0;
  request_idle();
  result_block := false;
  firmware_idle();
  checker_idle();
  alive := false;
  undefine check_flow;
  waited := 0;
end;

-- one clock cycle

ruleset in_valid: boolean; in_flow: flow_t; loss: boolean; action: action_t do
  rule "cycle"
    (s1.valid | !loss) & (s3.valid | action = PLAIN)
  ==>
  var
    view: word_r;
    read_pipe: boolean;
    drain: boolean;
    evict: boolean;
    next_valid: boolean;
    next_flow: flow_t;
    issue_live: boolean;
    request_in_flight: boolean;
    applied: copy_r;
    changed: boolean;
    apply_write: boolean;
    count_next: 0..DEPTH+1;
    firsts: 0..3;
    fetch: boolean;
    accept: boolean;
    accept_first: boolean;
    fits: boolean;
    lost: boolean;
    post: copy_r;
    merged: word_r;
    pick_result: boolean;
    take: boolean;
    finish: boolean;
    next_read: word_r;
    next_pending: word_r;
    next_live: word_r;
    next_retired: word_r;
  begin
    -- the newest copy of a flow that is not ahead of S3
    if s3.valid & s3.first then
      view := retired;
    else
      view := live;
    end;

    -- memory schedule: read at S0, oldest buffer entry, fetch
    read_pipe := s0.valid & s0.first;
    drain := count > 0 & !read_pipe;
    evict := s3.valid & s3.first & view.valid;

    -- word fetched for a request, changed this cycle
    changed := false;
    if request.state = APPLY then
      assert pending.valid & pending.flow = request.flow "fetched word of another flow";
      applied := pending.copy;
      changed := apply(request.flow, applied, request.op,
                       request_ok(request.op, request.found, applied.state = SEARCH,
                                  alive & check_flow = request.flow));
    end;
    apply_write := request.state = APPLY & changed;
    assert !(evict & apply_write) "two pushes in one cycle";

    count_next := count + ((evict | apply_write) ? 1 : 0) - (drain ? 1 : 0);
    assert count_next <= DEPTH "write-back buffer overflow";

    -- the newest flow at S3 after this edge
    next_valid := view.valid | s3.valid;
    if s3.valid then
      next_flow := s3.flow;
    elsif view.valid then
      next_flow := view.flow;
    end;
    issue_live := false;
    if request.state = PENDING & next_valid then
      issue_live := next_flow = request.flow & !(s2.valid & (s2.first | s2.loss));
    end;

    request_in_flight := false;
    if request.state = PENDING then
      request_in_flight := (view.valid & view.flow = request.flow)
                           | (s3.valid & s3.first & s3.flow = request.flow)
                           | (s2.valid & s2.first & s2.flow = request.flow)
                           | (s1.valid & s1.first & s1.flow = request.flow)
                           | in_buffer(request.flow);
    end;

    firsts := (read_pipe ? 1 : 0) + ((s1.valid & s1.first) ? 1 : 0)
              + ((s2.valid & s2.first) ? 1 : 0);
    fetch := request.state = PENDING & !issue_live & !request_in_flight
             & !read_pipe & !drain & !(s1.valid & s1.first)
             & count_next + firsts + (in_ready ? 1 : 0) <= DEPTH - 2;

    -- S3: the live registers take the request, then the beat
    lost := false;
    post := live.copy;
    if request.state = LIVE then
      assert live.valid & live.flow = request.flow "request applied to another flow";
      if apply(request.flow, post, request.op, request.ready) then
        if alive & check_flow = request.flow then
          lost := true;
        end;
        if rewrites(request.op, request.ready) then
          cancel(request.flow);
        end;
      end;
    end;
    if s3.valid then
      assert live.valid & live.flow = s3.flow "beat at S3 without its live registers";
      if s3.loss then
        check_stale(s3.flow);
        cancel(s3.flow);
        if alive & check_flow = s3.flow then
          lost := true;
        end;
        if post.state = TRACK then
          update(s3.flow, post, SEARCH);
        else
          update(s3.flow, post, post.state);
        end;
      else
        update(s3.flow, post, post.state);
      end;
      if action = FREE_CHECKED_SLOT & alive & check_flow = s3.flow then
        check_stale(s3.flow);
        lost := true;
      end;
    end;
    if apply_write & rewrites(request.op, true) then
      if alive & check_flow = request.flow then
        lost := true;
      end;
      cancel(request.flow);
    end;

    -- a request goes to the live registers when the next beat continues
    -- the run, or is fetched when no copy of its flow is in the pipeline
    if issue_live then
      request.ready := request_ok(request.op, request.found,
                                  (s3.valid ? post.state : live.copy.state) = SEARCH,
                                  alive & !lost & check_flow = request.flow);
    end;

    -- results and firmware requests, one at a time
    take := false;
    finish := request.state = APPLY | request.state = LIVE;
    if finish & request.result then
      take := true;
    end;
    pick_result := request.state = REQUEST_IDLE & checker.phase = RESULT & !result_block;

    cover "write-back, result and firmware write on one flow"
      count > 0 & request.state != REQUEST_IDLE & request.result & firmware.valid
      & (buffer[0].flow = request.flow & firmware.flow = request.flow);
    cover "a result is fetched and changed" apply_write & request.result;
    cover "a firmware write is fetched and changed" apply_write & request.op = WRITE;
    cover "a result applied to the live registers" request.state = LIVE & request.result & request.ready;
    cover "a firmware write applied to the live registers" request.state = LIVE & request.op = WRITE;

    -- memory port
    clear_word(next_read);
    if read_pipe then
      next_read.valid := true;
      next_read.flow := s0.flow;
      next_read.copy := memory[s0.flow];
    elsif drain then
      memory[buffer[0].flow] := buffer[0].copy;
    elsif fetch then
      next_read.valid := true;
      next_read.flow := request.flow;
      next_read.copy := memory[request.flow];
    end;

    -- S1: the newest copy of the run's flow; a used word is cleared
    next_pending := pending;
    if (s2.valid & s2.first) | request.state = APPLY then
      clear_word(next_pending);
    end;
    if s1.valid & s1.first then
      assert read_data.valid & read_data.flow = s1.flow "no read data at S1";
      merged := read_data;
      for e: entry_t do
        if e < count then
          if buffer[e].flow = s1.flow then
            cover "a buffer entry is bypassed at S1" true;
            merged.copy := buffer[e].copy;
          end;
        end;
      end;
      if apply_write & request.flow = s1.flow then
        cover "a fetched word is bypassed at S1" true;
        merged.copy := applied;
      end;
      if view.valid then
        if view.flow = s1.flow then
          cover "the tracker's view is bypassed at S1" true;
          merged.copy := view.copy;
        end;
      end;
      next_pending := merged;
    elsif request.state = FETCH then
      assert read_data.valid & read_data.flow = request.flow "no fetched word";
      next_pending := read_data;
    end;

    -- S2 to S3: a run starts from the view when its flow has just left S3
    next_live := live;
    next_live.copy := post;
    next_retired := retired;
    if s3.valid & s3.first then
      clear_word(next_retired);
    end;
    if s2.valid & s2.first then
      next_retired := live;
      next_retired.copy := post;
      next_live.valid := true;
      next_live.flow := s2.flow;
      if view.valid & view.flow = s2.flow then
        cover "a run starts from the view at S2" true;
        next_live.copy := view.copy;
      else
        assert pending.valid & pending.flow = s2.flow "no word for the run at S2";
        next_live.copy := pending.copy;
      end;
      assert next_live.copy.fresh "new run starts from a stale copy";
    end;
    if !next_live.valid then
      undefine next_live.copy;
    end;

    -- tag check start at S3
    if action = START_CHECK & s3.valid & post.state = SEARCH & checker.phase = CHECK_IDLE then
      checker.phase := RUNNING;
      checker.owner := s3.flow;
      undefine checker.match;
      checker.current := true;
      alive := true;
      check_flow := s3.flow;
    elsif lost then
      alive := false;
    end;

    -- write-back buffer
    if drain then
      for e: entry_t do
        if e + 1 < count then
          buffer[e] := buffer[e + 1];
        end;
      end;
      clear_word(buffer[count - 1]);
      count := count - 1;
    end;
    if evict then
      buffer[count].valid := true;
      buffer[count].flow := view.flow;
      buffer[count].copy := view.copy;
      count := count + 1;
    elsif apply_write then
      buffer[count].valid := true;
      buffer[count].flow := request.flow;
      buffer[count].copy := applied;
      count := count + 1;
    end;

    -- ingress, with in_ready a register
    accept := in_valid & in_ready;
    accept_first := false;
    if accept then
      accept_first := !last.valid;
      if last.valid then
        accept_first := last.flow != in_flow;
      end;
    end;
    fits := count_next + firsts + ((accept & accept_first) ? 1 : 0)
            + ((fetch | request.state = FETCH) ? 1 : 0) < DEPTH;

    -- a loss matters from S2 on, so it is chosen there
    s3 := s2;
    s2 := s1;
    if s2.valid then
      s2.loss := loss;
    end;
    s1 := s0;
    clear_beat(s0);
    if accept then
      s0.valid := true;
      s0.flow := in_flow;
      s0.first := accept_first;
      last.valid := true;
      last.flow := in_flow;
    end;
    in_ready := fits;

    read_data := next_read;
    pending := next_pending;
    live := next_live;
    retired := next_retired;
    if !retired.valid then
      undefine retired.copy;
    end;

    -- request sequencing
    if take then
      checker_idle();
    end;
    result_block := take;
    switch request.state
    case REQUEST_IDLE:
      if pick_result then
        request.state := PENDING;
        request.result := true;
        request.op := checker.match ? MATCH : MISS;
        request.flow := checker.owner;
        undefine request.found;
        undefine request.ready;
      elsif firmware.valid then
        request.state := PENDING;
        request.result := false;
        request.op := firmware.op;
        request.flow := firmware.flow;
        request.found := firmware.found;
        undefine request.ready;
        firmware_idle();
      end;
    case PENDING:
      if issue_live then
        request.state := LIVE;
      elsif fetch then
        request.state := FETCH;
      elsif !accept then
        assert waited < PATIENCE "request waits on a quiet pipeline";
        waited := waited + 1;
      end;
    case FETCH:
      request.state := APPLY;
    else
      request_idle();
    end;
    if request.state != PENDING | accept then
      waited := 0;
    end;
    if !alive then
      undefine check_flow;
    end;
  end;
end;

-- checker and firmware between edges

ruleset match: boolean do
  rule "tag check ends"
    checker.phase = RUNNING
  ==>
  begin
    checker.phase := RESULT;
    checker.match := match;
  end;
end;

rule "check time-out"
  checker.phase = RUNNING
==>
begin
  checker_idle();
end;

ruleset f: flow_t; op: op_t; found: boolean do
  rule "firmware request"
    !firmware.valid & op != MATCH & op != MISS & (found -> op = RESUME)
  ==>
  begin
    firmware.valid := true;
    firmware.op := op;
    firmware.flow := f;
    firmware.found := found;
  end;
end;

-- properties

invariant "every flow has a copy with its last update"
  forall f: flow_t do
    memory[f].fresh
    | (read_data.valid & read_data.flow = f & read_data.copy.fresh)
    | (pending.valid & pending.flow = f & pending.copy.fresh)
    | (live.valid & live.flow = f & live.copy.fresh)
    | (s3.valid & s3.first & retired.valid & retired.flow = f & retired.copy.fresh)
    | (exists e: entry_t do e < count & buffer[e].flow = f & buffer[e].copy.fresh end)
  end;

invariant "memory is current for a flow outside the pipeline"
  forall f: flow_t do
    !((live.valid & live.flow = f)
      | (s3.valid & s3.first & retired.valid & retired.flow = f)
      | (s0.valid & s0.flow = f) | (s1.valid & s1.flow = f)
      | (s2.valid & s2.flow = f) | (s3.valid & s3.flow = f)
      | in_buffer(f))
    -> memory[f].fresh
  end;

invariant "a running check belongs to a searching flow"
  checker.phase = RUNNING -> truth[checker.owner] = SEARCH;
