-- =============================================================================
-- das_issue.m    Issue pipeline, miss queue and miss service
-- =============================================================================

-- One rule firing is one clock cycle. The checker chooses the miss outcome of
-- every c = 0 token at the hit check, the beat consumer, the descriptor
-- producer and the prefetcher's completion times.

const
  GROUPS  : 3;
  JOBS    : 2;
  POINTS  : 2;
  CYCLES  : 4;
  SLOTS   : 3;
  BEATS   : 2;
  FIFO    : 4;
  DELAY   : 2;
  BUFFERS : 2;

type
  group_t  : 0..GROUPS-1;
  job_t    : 0..GROUPS*JOBS-1;
  slot_t   : 0..SLOTS-1;
  point_t  : 0..POINTS-1;
  cycle_t  : 0..CYCLES-1;
  buffer_t : 0..BUFFERS-1;

  token_t : record
    job   : job_t;
    point : point_t;
    cycle : cycle_t;
  end;

  phase_t : enum { NO_HEADER, WAIT_FILL, FILL_SENT, PASS, SERVICE, ENDED, RELEASED };
  service_t : enum { RUN, DRAIN, REFILL_SENT, REFILL_WAIT };
  request_t : enum { FILL, REFILL };

var
  finish : boolean;

  -- descriptor input
  stream_group : 0..GROUPS;
  stream_query : 0..JOBS;
  header_seen  : boolean;
  slot_busy    : array [slot_t] of boolean;
  slot_job     : array [slot_t] of job_t;
  job_slot     : array [job_t] of slot_t;
  order        : array [0..SLOTS-1] of job_t;
  order_len    : 0..SLOTS;
  arrived      : array [group_t] of 0..JOBS;

  -- groups and buffers
  phase        : array [group_t] of phase_t;
  active       : 0..GROUPS;
  popped       : array [group_t] of 0..JOBS;
  fill_done    : array [buffer_t] of boolean;
  requests     : array [0..1] of record kind : request_t; buffer : buffer_t; end;
  request_len  : 0..2;
  refill_done  : boolean;

  -- issue state
  current      : job_t;
  next_point   : point_t;
  next_cycle   : cycle_t;
  header_job   : job_t;
  credits      : 0..FIFO;
  miss_queue   : array [0..JOBS-1] of job_t;
  queue_len    : 0..JOBS;
  service      : service_t;
  refilled     : array [job_t] of point_t;

  -- pipeline: stages 0..4 issue, weight and read, stage 5 lanes
  stage        : array [0..5] of token_t;
  header_read  : array [0..1] of job_t;
  weight_header : job_t;
  miss         : boolean;
  hit_last     : boolean;
  release_slot : slot_t;
  release_wait : 0..DELAY;

  -- lanes and output
  acc_job      : array [cycle_t] of job_t;
  acc_points   : array [cycle_t] of 0..POINTS;
  fifo         : array [0..FIFO-1] of job_t;
  fifo_len     : 0..FIFO;

  -- result order
  results      : array [job_t] of 0..BEATS;
  queued       : array [job_t] of 0..JOBS;
  queued_count : array [group_t] of 0..JOBS;
  finished     : array [job_t] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function group_of (j : job_t) : group_t;
begin
  return j / JOBS;
end;

function buffer_of (j : job_t) : buffer_t;
begin
  return (j / JOBS) % BUFFERS;
end;

function valid (k : 0..5) : boolean;
begin
  return !isundefined(stage[k].job);
end;

-- A hit check is outstanding while a c = 0 token is in stages 0..2.
function all_done () : boolean;
begin
  if stream_group < GROUPS | active < GROUPS | fifo_len > 0 then
    return false;
  endif;
  for k : 0..5 do
    if valid(k) then
      return false;
    endif;
  endfor;
  return true;
end;

function check_pending () : boolean;
begin
  for k : 0..2 do
    if valid(k) then
      if stage[k].cycle = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function reads_of (b : buffer_t) : boolean;
begin
  for k : 0..4 do
    if valid(k) then
      if buffer_of(stage[k].job) = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A slot is in use while its job can still read the list: a point whose hit
-- check is outstanding, the issuing job and the miss queue.
function slot_in_use (s : slot_t) : boolean;
begin
  for k : 0..2 do
    if valid(k) then
      if job_slot[stage[k].job] = s & stage[k].cycle = 0 then
        return true;
      endif;
    endif;
  endfor;
  for i : 0..JOBS-1 do
    if i < queue_len then
      if job_slot[miss_queue[i]] = s then
        return true;
      endif;
    endif;
  endfor;
  if !isundefined(current) then
    if job_slot[current] = s then
      return true;
    endif;
  endif;
  return false;
end;

procedure move (var target : token_t; source : token_t);
begin
  if isundefined(source.job) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure move_job (var target : job_t; source : job_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

-- Results leave in group order, pass jobs in issue order, then queued jobs in
-- queue order.
procedure check_result_order (j : job_t);
begin
  for k : job_t do
    if k != j & group_of(k) < group_of(j) then
      assert finished[k] "result ahead of an earlier group";
    endif;
    if k != j & group_of(k) = group_of(j) then
      if isundefined(queued[j]) then
        if k < j & isundefined(queued[k]) then
          assert finished[k] "pass result out of issue order";
        endif;
        if !isundefined(queued[k]) then
          assert !finished[k] & results[k] = 0 "pass result after a service result";
        endif;
      else
        if isundefined(queued[k]) then
          assert finished[k] "service result ahead of a pass result";
        elsif queued[k] < queued[j] then
          assert finished[k] "service result out of queue order";
        endif;
      endif;
    endif;
  endfor;
end;

procedure send_request (kind : request_t; b : buffer_t; reading : boolean);
begin
  assert !reading "fill or refill over a buffer with reads in flight";
  assert request_len < 2 "prefetcher request overflow";
  requests[request_len].kind := kind;
  requests[request_len].buffer := b;
  request_len := request_len + 1;
  if kind = FILL then
    fill_done[b] := false;
  endif;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  finish := false;
  stream_group := 0;
  stream_query := 0;
  header_seen := false;
  for s : slot_t do
    slot_busy[s] := false;
    undefine slot_job[s];
  endfor;
  undefine job_slot;
  undefine order;
  order_len := 0;
  for g : group_t do
    phase[g] := NO_HEADER;
    arrived[g] := 0;
    popped[g] := 0;
    queued_count[g] := 0;
  endfor;
  active := 0;
  for b : buffer_t do
    fill_done[b] := false;
  endfor;
  undefine requests;
  request_len := 0;
  refill_done := false;
  undefine current;
  undefine next_point;
  undefine next_cycle;
  undefine header_job;
  credits := FIFO;
  undefine miss_queue;
  queue_len := 0;
  service := RUN;
  undefine refilled;
  undefine stage;
  undefine header_read;
  undefine weight_header;
  miss := false;
  hit_last := false;
  undefine release_slot;
  release_wait := 0;
  undefine acc_job;
  undefine acc_points;
  undefine fifo;
  fifo_len := 0;
  for j : job_t do
    results[j] := 0;
    finished[j] := false;
  endfor;
  undefine queued;
end;

-- =============================================================================
-- Clock
-- =============================================================================

ruleset miss_choice : boolean; pop : boolean; offer : boolean; complete : boolean do
  rule "cycle"
    !all_done()
  ==>
  var
    freeze      : boolean;
    issue       : token_t;
    header_next : job_t;
    successor   : job_t;
    lookahead   : job_t;
    missed      : token_t;
    pushed      : boolean;
    next_miss   : boolean;
    next_hit_last : boolean;
    s           : slot_t;
    reading     : array [buffer_t] of boolean;
    found       : boolean;
    g           : group_t;
  begin
    freeze := miss;
    for b : buffer_t do
      reading[b] := reads_of(b);
    endfor;
    undefine issue;
    undefine header_next;
    undefine successor;
    undefine lookahead;
    pushed := false;
    next_miss := false;
    next_hit_last := false;

    -- Output FIFO read side and credits
    if pop & fifo_len > 0 then
      for i : 0..FIFO-2 do
        if i + 1 < fifo_len then
          fifo[i] := fifo[i+1];
        else
          undefine fifo[i];
        endif;
      endfor;
      undefine fifo[FIFO-1];
      fifo_len := fifo_len - 1;
      assert credits < FIFO "credit overflow";
      credits := credits + 1;
    endif;

    -- Lanes: accumulate the token leaving stage 5, write complete beats
    if !freeze then
      if valid(5) then
        if stage[5].point = 0 then
          acc_job[stage[5].cycle] := stage[5].job;
          acc_points[stage[5].cycle] := 1;
        else
          assert !isundefined(acc_job[stage[5].cycle]) "point accumulated without point 0";
          assert acc_job[stage[5].cycle] = stage[5].job "accumulator of another job";
          assert acc_points[stage[5].cycle] = stage[5].point "point accumulated out of order or twice";
          acc_points[stage[5].cycle] := acc_points[stage[5].cycle] + 1;
        endif;
        if stage[5].point = POINTS-1 & (stage[5].cycle + 1) % (CYCLES / BEATS) = 0 then
          assert fifo_len < FIFO "output FIFO overflow";
          for c : cycle_t do
            if c <= stage[5].cycle & c >= stage[5].cycle + 1 - CYCLES / BEATS then
              assert acc_job[c] = stage[5].job & acc_points[c] = POINTS "beat with a partial accumulation";
            endif;
          endfor;
          if results[stage[5].job] = 0 then
            check_result_order(stage[5].job);
          endif;
          fifo[fifo_len] := stage[5].job;
          fifo_len := fifo_len + 1;
          results[stage[5].job] := results[stage[5].job] + 1;
          if results[stage[5].job] = BEATS then
            finished[stage[5].job] := true;
          endif;
        endif;
      endif;
      move(stage[5], stage[4]);
      move(stage[4], stage[3]);
    endif;

    -- Weight unit: hit check at stage 2, kill of stages 2..3 in the freeze
    if freeze then
      assert valid(3) "freeze without a missed token";
      missed := stage[3];
      for k : 0..3 do
        if valid(k) then
          assert stage[k].job = missed.job & stage[k].point = missed.point "freeze kills a token of another point";
        endif;
      endfor;
      undefine stage[3];
      undefine stage[2];
    else
      if valid(2) then
        if stage[2].cycle = 0 then
          assert weight_header = stage[2].job "position formed with another job's header";
          if miss_choice then
            if group_of(stage[2].job) = active & phase[active] = SERVICE
               & !isundefined(refilled[stage[2].job]) then
              next_miss := refilled[stage[2].job] != stage[2].point;
            else
              next_miss := true;
            endif;
          endif;
          if !next_miss & stage[2].point = POINTS-1 then
            next_hit_last := true;
          endif;
        endif;
      endif;
      move(stage[3], stage[2]);
      if valid(1) then
        assert weight_header = stage[1].job "tag taken from another job's header";
      endif;
      move(stage[2], stage[1]);
      if !isundefined(header_read[1]) then
        weight_header := header_read[1];
      endif;
    endif;

    -- Slot release after the last point passed its hit check
    if release_wait > 0 then
      release_wait := release_wait - 1;
      if release_wait = 0 then
        assert !slot_in_use(release_slot) "slot released while in use";
        slot_busy[release_slot] := false;
        undefine slot_job[release_slot];
        undefine release_slot;
      endif;
    endif;
    if hit_last then
      assert release_wait = 0 "two slot releases pending";
      release_slot := job_slot[stage[4].job];
      release_wait := DELAY;
    endif;

    -- Prefetcher completes the oldest request
    refill_done := false;
    if complete & request_len > 0 then
      if requests[0].kind = FILL then
        fill_done[requests[0].buffer] := true;
      else
        refill_done := true;
      endif;
      if request_len > 1 then
        requests[0] := requests[1];
      else
        undefine requests[0];
      endif;
      undefine requests[1];
      request_len := request_len - 1;
    endif;

    -- Descriptor input: group headers and whole queries
    if offer & stream_group < GROUPS then
      g := stream_group;
      if !header_seen then
        if g < BUFFERS | phase[g-BUFFERS] = RELEASED then
          phase[g] := WAIT_FILL;
          header_seen := true;
        endif;
      else
        found := false;
        for t : slot_t do
          if !found & !slot_busy[t] then
            found := true;
            s := t;
          endif;
        endfor;
        if found then
          assert !slot_in_use(s) "slot reused while queued or in flight";
          slot_busy[s] := true;
          slot_job[s] := g * JOBS + stream_query;
          job_slot[g * JOBS + stream_query] := s;
          order[order_len] := g * JOBS + stream_query;
          order_len := order_len + 1;
          arrived[g] := arrived[g] + 1;
          stream_query := stream_query + 1;
          if stream_query = JOBS then
            stream_query := 0;
            stream_group := stream_group + 1;
            header_seen := false;
          endif;
        endif;
      endif;
    endif;

    -- Fill requests and buffer release
    for h : group_t do
      if phase[h] = ENDED & !reading[h % BUFFERS] then
        phase[h] := RELEASED;
      endif;
    endfor;
    for h : group_t do
      if phase[h] = WAIT_FILL & (h < BUFFERS | phase[h-BUFFERS] = RELEASED) & request_len < 2 then
        send_request(FILL, h % BUFFERS, reading[h % BUFFERS]);
        phase[h] := FILL_SENT;
      endif;
    endfor;

    -- Scheduler
    if freeze then
      -- A header read issued with the missed point's last token is dropped,
      -- so the weight unit still holds the missed job's header.
      header_job := missed.job;
      undefine current;
      undefine next_point;
      undefine next_cycle;
      if phase[active] = PASS then
        assert queue_len < JOBS "miss queue overflow";
        miss_queue[queue_len] := missed.job;
        queue_len := queue_len + 1;
        queued[missed.job] := queued_count[active];
        queued_count[active] := queued_count[active] + 1;
        credits := credits + BEATS;
        assert credits <= FIFO "credit overflow";
      else
        assert phase[active] = SERVICE "miss outside pass and service";
        current := missed.job;
        next_point := missed.point;
        next_cycle := 0;
        service := DRAIN;
      endif;
    elsif active < GROUPS then
      -- End of pass and end of service
      if (phase[active] = PASS | phase[active] = SERVICE) & isundefined(current)
         & !check_pending() & service = RUN then
        if phase[active] = PASS & popped[active] = JOBS then
          if queue_len > 0 then
            phase[active] := SERVICE;
          else
            phase[active] := ENDED;
          endif;
        elsif phase[active] = SERVICE & queue_len = 0 then
          phase[active] := ENDED;
        endif;
      endif;
      if phase[active] = ENDED then
        active := active + 1;
      endif;
      if active < GROUPS then
        if phase[active] = FILL_SENT & fill_done[active % BUFFERS] then
          phase[active] := PASS;
        endif;
      endif;

      -- Successor: next job of the pass, or head of the miss queue. The
      -- lookahead also crosses into the service or the next group, because
      -- a header read that turns out wrong is dropped or read again.
      if active < GROUPS then
        if phase[active] = PASS then
          if order_len > 0 then
            if group_of(order[0]) = active then
              successor := order[0];
              lookahead := order[0];
            endif;
          endif;
          if popped[active] = JOBS then
            if queue_len > 0 then
              lookahead := miss_queue[0];
            elsif order_len > 0 then
              lookahead := order[0];
            endif;
          endif;
        elsif phase[active] = SERVICE then
          if queue_len > 0 then
            successor := miss_queue[0];
            lookahead := miss_queue[0];
          elsif order_len > 0 then
            lookahead := order[0];
          endif;
        endif;
      endif;

      -- Service: drain, refill and resume
      if active < GROUPS then
        if phase[active] = SERVICE & service = DRAIN & !reading[active % BUFFERS] & request_len < 2 then
          send_request(REFILL, active % BUFFERS, reading[active % BUFFERS]);
          service := REFILL_WAIT;
        elsif phase[active] = SERVICE & service = REFILL_WAIT & refill_done then
          refilled[current] := next_point;
          service := RUN;
        endif;
      endif;

      -- Token issue
      if !isundefined(current) & service = RUN then
        issue.job := current;
        issue.point := next_point;
        issue.cycle := next_cycle;
        if next_cycle = CYCLES-1 then
          undefine next_cycle;
          if next_point = POINTS-1 then
            undefine current;
            undefine next_point;
            -- the next job's header rides with the last token
            if !isundefined(lookahead) then
              header_next := lookahead;
            endif;
          else
            next_point := next_point + 1;
            next_cycle := 0;
          endif;
        else
          next_cycle := next_cycle + 1;
        endif;
      elsif isundefined(current) & !isundefined(successor) then
        if isundefined(header_job) | header_job != successor then
          header_next := successor;
        elsif credits >= BEATS & !check_pending() then
          current := successor;
          issue.job := successor;
          issue.point := 0;
          issue.cycle := 0;
          next_point := 0;
          next_cycle := 1;
          credits := credits - BEATS;
          if phase[active] = PASS then
            for i : 0..SLOTS-2 do
              if i + 1 < order_len then
                order[i] := order[i+1];
              else
                undefine order[i];
              endif;
            endfor;
            undefine order[SLOTS-1];
            order_len := order_len - 1;
            popped[active] := popped[active] + 1;
          else
            for i : 0..JOBS-2 do
              if i + 1 < queue_len then
                miss_queue[i] := miss_queue[i+1];
              else
                undefine miss_queue[i];
              endif;
            endfor;
            undefine miss_queue[JOBS-1];
            queue_len := queue_len - 1;
          endif;
        endif;
      endif;
      if !isundefined(header_next) then
        header_job := header_next;
      endif;
    endif;

    -- Stage 0 and 1 registers
    if freeze then
      undefine stage[1];
      undefine stage[0];
      undefine header_read[1];
      undefine header_read[0];
    else
      move(stage[1], stage[0]);
      move_job(header_read[1], header_read[0]);
      move(stage[0], issue);
      move_job(header_read[0], header_next);
    endif;

    miss := next_miss;
    hit_last := next_hit_last;
  endrule;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

-- The end state toggles a flag, so that stuttering detection reports only
-- states in which the design waits for nothing it can get.
rule "all work done"
  all_done()
==>
begin
  finish := !finish;
  for j : job_t do
    assert finished[j] & results[j] = BEATS "job without its result";
  endfor;
  assert credits = FIFO "credits lost";
endrule;

invariant "credits match reservations"
  credits + fifo_len <= FIFO;

invariant "diverted job gives no result before its replay"
  forall i : 0..JOBS-1 do
    i < queue_len -> results[miss_queue[i]] = 0
  endforall;
