-- =============================================================================
-- das_protocol.m    Scheduler, prefetcher and buffer messages
-- =============================================================================

-- Groups alternate between two buffers. The prefetcher takes fill and refill
-- requests in order (one AXI ID) and answers with the fill_done level per
-- buffer and the refill_done pulse. Misses are free choices of the checker.

const
  GROUPS  : 4;
  JOBS    : 3;
  POINTS  : 2;
  BUFFERS : 2;
  READS   : 2;
  QUEUE   : 2;

type
  group_t  : 0..GROUPS-1;
  job_t    : 0..JOBS-1;
  point_t  : 0..POINTS-1;
  buffer_t : 0..BUFFERS-1;

  phase_t : enum { NO_HEADER, HEADER, FILL_SENT, PASS, SERVICE, DRAIN, RELEASED };
  job_state_t : enum { WAITING, RUNNING, QUEUED, REPLAY, DRAIN_MISS, REFILL_WAIT, FINISHED };
  kind_t : enum { FILL, REFILL };

  request_t : record
    kind   : kind_t;
    buffer : buffer_t;
    group  : group_t;
  end;

  content_t : record
    owned : boolean;
    group : group_t;
    whole : boolean;
  end;

var
  finish : boolean;

  -- scheduler
  phase      : array [group_t] of phase_t;
  job_state  : array [group_t] of array [job_t] of job_state_t;
  next_point : array [group_t] of array [job_t] of 0..POINTS;
  refilled   : array [group_t] of array [job_t] of point_t;
  pass_job   : array [group_t] of 0..JOBS;
  miss_queue : array [0..JOBS-1] of job_t;
  queue_len  : 0..JOBS;
  reads      : array [buffer_t] of 0..READS;

  -- prefetcher
  requests     : array [0..QUEUE-1] of request_t;
  request_len  : 0..QUEUE;
  active       : boolean;
  current      : request_t;
  written      : boolean;
  fill_done    : array [buffer_t] of boolean;
  refill_done  : boolean;

  -- buffers
  content : array [buffer_t] of content_t;

  -- result order
  result_done : array [group_t] of array [job_t] of boolean;
  queue_order : array [group_t] of array [job_t] of 0..JOBS;
  queued_count : array [group_t] of 0..JOBS;

-- =============================================================================
-- Helpers
-- =============================================================================

function buffer_of (g : group_t) : buffer_t;
begin
  return g % BUFFERS;
end;

function request_pending (k : kind_t; b : buffer_t) : boolean;
begin
  for i : 0..QUEUE-1 do
    if i < request_len & requests[i].kind = k & requests[i].buffer = b then
      return true;
    endif;
  endfor;
  if active & current.kind = k & current.buffer = b then
    return true;
  endif;
  return false;
end;

procedure send_request (k : kind_t; b : buffer_t; g : group_t);
begin
  assert request_len < QUEUE "prefetcher request queue overflow";
  assert !request_pending(k, b) "second request for a buffer with one pending";
  requests[request_len].kind := k;
  requests[request_len].buffer := b;
  requests[request_len].group := g;
  request_len := request_len + 1;
  if k = FILL then
    fill_done[b] := false;
  endif;
end;

procedure check_read (g : group_t);
var b : buffer_t;
begin
  b := buffer_of(g);
  assert content[b].owned & content[b].group = g "read of a window of another group";
  assert content[b].whole "read of a window being written";
end;

-- Results leave in group order, pass jobs in issue order, then queued jobs
-- in queue order.
procedure emit_result (g : group_t; j : job_t);
begin
  assert !result_done[g][j] "second result for a job";
  for h : group_t do
    if h < g then
      for k : job_t do
        assert result_done[h][k] "result ahead of an earlier group";
      endfor;
    endif;
  endfor;
  for k : job_t do
    if k != j then
      if isundefined(queue_order[g][j]) then
        if k < j & isundefined(queue_order[g][k]) then
          assert result_done[g][k] "pass result out of issue order";
        endif;
        if !isundefined(queue_order[g][k]) then
          assert !result_done[g][k] "pass result after a service result";
        endif;
      else
        if isundefined(queue_order[g][k]) then
          assert result_done[g][k] "service result ahead of a pass result";
        elsif queue_order[g][k] < queue_order[g][j] then
          assert result_done[g][k] "service result out of queue order";
        endif;
      endif;
    endif;
  endfor;
  result_done[g][j] := true;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  finish := false;
  for g : group_t do
    phase[g] := NO_HEADER;
    pass_job[g] := 0;
    queued_count[g] := 0;
    for j : job_t do
      job_state[g][j] := WAITING;
      undefine next_point[g][j];
      undefine refilled[g][j];
      result_done[g][j] := false;
      undefine queue_order[g][j];
    endfor;
  endfor;
  undefine miss_queue;
  queue_len := 0;
  for b : buffer_t do
    reads[b] := 0;
    fill_done[b] := false;
    content[b].owned := false;
    undefine content[b].group;
    content[b].whole := false;
  endfor;
  undefine requests;
  request_len := 0;
  active := false;
  undefine current;
  written := false;
  refill_done := false;
end;

-- =============================================================================
-- Descriptor input and fill requests
-- =============================================================================

-- The group table holds two groups, so a header waits for group g-2 to leave.
ruleset g : group_t do
  rule "group header"
    phase[g] = NO_HEADER
    & (g = 0 | phase[g-1] != NO_HEADER)
    & (g < BUFFERS | phase[g-BUFFERS] = RELEASED)
  ==>
  begin
    phase[g] := HEADER;
  endrule;

  rule "fill request"
    phase[g] = HEADER
    & (g < BUFFERS | phase[g-BUFFERS] = RELEASED)
    & request_len < QUEUE
  ==>
  begin
    send_request(FILL, buffer_of(g), g);
    phase[g] := FILL_SENT;
  endrule;
endruleset;

-- =============================================================================
-- Prefetcher
-- =============================================================================

rule "prefetcher takes request"
  !active & request_len > 0
==>
begin
  current := requests[0];
  for i : 0..QUEUE-2 do
    if i + 1 < request_len then
      requests[i] := requests[i+1];
    else
      undefine requests[i];
    endif;
  endfor;
  undefine requests[QUEUE-1];
  request_len := request_len - 1;
  active := true;
  written := false;
endrule;

rule "prefetcher writes buffer"
  active & !written
==>
begin
  assert reads[current.buffer] = 0 "buffer written with reads in flight";
  content[current.buffer].owned := true;
  content[current.buffer].group := current.group;
  content[current.buffer].whole := false;
  written := true;
endrule;

rule "prefetcher completes"
  active & written
==>
begin
  content[current.buffer].whole := true;
  if current.kind = FILL then
    fill_done[current.buffer] := true;
  else
    assert !refill_done "refill done pulse overrun";
    refill_done := true;
  endif;
  active := false;
  undefine current;
  written := false;
endrule;

-- =============================================================================
-- Group pass
-- =============================================================================

ruleset g : group_t do
  rule "pass start"
    phase[g] = FILL_SENT
    & fill_done[buffer_of(g)]
    & (g = 0 | phase[g-1] = DRAIN | phase[g-1] = RELEASED)
  ==>
  begin
    phase[g] := PASS;
    pass_job[g] := 0;
  endrule;

  ruleset hit : boolean do
    rule "pass point"
      phase[g] = PASS
      & pass_job[g] < JOBS
      & reads[buffer_of(g)] < READS
    ==>
    var j : job_t;
    begin
      j := pass_job[g];
      if job_state[g][j] = WAITING then
        job_state[g][j] := RUNNING;
        next_point[g][j] := 0;
      endif;
      check_read(g);
      if hit then
        reads[buffer_of(g)] := reads[buffer_of(g)] + 1;
        next_point[g][j] := next_point[g][j] + 1;
        if next_point[g][j] = POINTS then
          job_state[g][j] := FINISHED;
          undefine next_point[g][j];
          emit_result(g, j);
          pass_job[g] := pass_job[g] + 1;
        endif;
      else
        -- The missed point is killed before its reads; its job is diverted.
        assert queue_len < JOBS "miss queue overflow";
        miss_queue[queue_len] := j;
        queue_len := queue_len + 1;
        queue_order[g][j] := queued_count[g];
        queued_count[g] := queued_count[g] + 1;
        job_state[g][j] := QUEUED;
        undefine next_point[g][j];
        pass_job[g] := pass_job[g] + 1;
      endif;
    endrule;
  endruleset;

  rule "pass end"
    phase[g] = PASS & pass_job[g] = JOBS
  ==>
  begin
    if queue_len = 0 then
      phase[g] := DRAIN;
    else
      phase[g] := SERVICE;
    endif;
  endrule;
endruleset;

-- =============================================================================
-- Miss service
-- =============================================================================

ruleset g : group_t do
  rule "replay start"
    phase[g] = SERVICE
    & queue_len > 0
    & forall j : job_t do job_state[g][j] != REPLAY & job_state[g][j] != DRAIN_MISS
                          & job_state[g][j] != REFILL_WAIT endforall
  ==>
  var j : job_t;
  begin
    j := miss_queue[0];
    assert job_state[g][j] = QUEUED "replay of a job that is not queued";
    for i : 0..JOBS-2 do
      if i + 1 < queue_len then
        miss_queue[i] := miss_queue[i+1];
      else
        undefine miss_queue[i];
      endif;
    endfor;
    undefine miss_queue[JOBS-1];
    queue_len := queue_len - 1;
    job_state[g][j] := REPLAY;
    next_point[g][j] := 0;
  endrule;

  ruleset j : job_t do
    ruleset hit : boolean do
      rule "service point"
        phase[g] = SERVICE
        & job_state[g][j] = REPLAY
        & reads[buffer_of(g)] < READS
        & (hit | isundefined(refilled[g][j]) | refilled[g][j] != next_point[g][j])
      ==>
      begin
        check_read(g);
        if hit then
          reads[buffer_of(g)] := reads[buffer_of(g)] + 1;
          next_point[g][j] := next_point[g][j] + 1;
          undefine refilled[g][j];
          if next_point[g][j] = POINTS then
            job_state[g][j] := FINISHED;
            undefine next_point[g][j];
            emit_result(g, j);
          endif;
        else
          job_state[g][j] := DRAIN_MISS;
        endif;
      endrule;
    endruleset;

    rule "refill request"
      phase[g] = SERVICE
      & job_state[g][j] = DRAIN_MISS
      & reads[buffer_of(g)] = 0
      & request_len < QUEUE
    ==>
    begin
      send_request(REFILL, buffer_of(g), g);
      job_state[g][j] := REFILL_WAIT;
    endrule;
  endruleset;

  rule "service end"
    phase[g] = SERVICE
    & queue_len = 0
    & forall j : job_t do job_state[g][j] = FINISHED endforall
  ==>
  begin
    phase[g] := DRAIN;
  endrule;

  rule "release"
    phase[g] = DRAIN & reads[buffer_of(g)] = 0
  ==>
  begin
    phase[g] := RELEASED;
  endrule;
endruleset;

-- A refill_done pulse is expected only by a job waiting for its refill.
rule "refill done received"
  refill_done
==>
var found : boolean;
begin
  found := false;
  for g : group_t do
    for j : job_t do
      if job_state[g][j] = REFILL_WAIT then
        assert !found "two jobs waiting for a refill";
        found := true;
        job_state[g][j] := REPLAY;
        refilled[g][j] := next_point[g][j];
      endif;
    endfor;
  endfor;
  assert found "refill done while no refill is awaited";
  refill_done := false;
endrule;

-- =============================================================================
-- Reads in flight drain
-- =============================================================================

ruleset b : buffer_t do
  rule "reads drain"
    reads[b] > 0
  ==>
  begin
    reads[b] := reads[b] - 1;
  endrule;
endruleset;

-- =============================================================================
-- End of the run
-- =============================================================================

-- The end state toggles a flag, so that stuttering detection reports only
-- states in which the design waits for nothing it can get.
rule "all groups released"
  forall g : group_t do phase[g] = RELEASED endforall
==>
begin
  finish := !finish;
endrule;

invariant "every released group has all its results"
  forall g : group_t do
    phase[g] = RELEASED -> forall j : job_t do result_done[g][j] endforall
  endforall;

invariant "miss queue holds only queued jobs"
  forall i : 0..JOBS-1 do
    i < queue_len -> exists g : group_t do
      (phase[g] = PASS | phase[g] = SERVICE) & job_state[g][miss_queue[i]] = QUEUED
    endexists
  endforall;
