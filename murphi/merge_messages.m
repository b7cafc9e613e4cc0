-- Mogote-TAG merge: records, ready, rekey, join, leave and quiet

-- NCHAN may be 2 or 3
const
  NCHAN            : 2;
  WINDOW           : 2;
  PICK_BITS        : 3;
  FULL_BITS        : 4;
  FIFO_DEPTH       : 1;
  QUEUE_DEPTH      : 2;
  STALL_LIMIT      : 2;
  CHOICES          : 3 * 3 * (NCHAN = 3 ? 3 : 1);
  QUIET_CHANNELS   : true;   -- false: the quiet count never gets past 16
  PROGRESS_CHECK   : true;   -- false: the liveness properties always hold

  -- Quiet count, in the order it gets there
  COUNTING         : 0;
  PAST_16          : 1;
  NEAR_LIMIT       : 2;

  -- Faults, set only to check the model
  WAIT_QUIET       : false;  -- the merge still waits for a quiet channel
  QUIET_JOIN       : false;  -- a quiet channel is out of step and joins
  QUIET_HEAD       : false;  -- a channel with a head goes quiet
  EMPTY_END        : true;   -- false: only a quiet channel's record ends quiet

  -- Premise beyond the specification's
  RESUME_CLEAR     : true;   -- no link resumes near the count's limit
  TAIL_MERGED      : true;   -- links resume once the whole tail is merged

type
  chan_t   : 0..NCHAN-1;
  tag_t    : 0..WINDOW-1;
  diff_t   : -8..7;
  action_t : enum { IDLE, DELTA, KEY };
  count_t  : COUNTING..NEAR_LIMIT;
  rec_t    : record
               tag : tag_t;
               key : boolean;
             end;

var
  -- link side
  link_locked  : array [chan_t] of boolean;
  fifo         : array [chan_t] of array [0..FIFO_DEPTH-1] of tag_t;
  fifo_count   : array [chan_t] of 0..FIFO_DEPTH;

  -- partition core side
  rekey_seen   : array [chan_t] of boolean;
  out_valid    : array [chan_t] of boolean;
  out_rec      : array [chan_t] of rec_t;

  -- top channel queues and merge
  chan_en      : array [chan_t] of boolean;
  left         : array [chan_t] of boolean;
  joining      : array [chan_t] of boolean;
  ready        : array [chan_t] of boolean;
  queue        : array [chan_t] of array [0..QUEUE_DEPTH-1] of rec_t;
  queue_count  : array [chan_t] of 0..QUEUE_DEPTH;
  stall_timer  : array [chan_t] of 0..STALL_LIMIT-1;
  started      : boolean;
  start_timer  : 0..STALL_LIMIT-1;
  ring_full    : boolean;
  last_valid   : boolean;
  last_tag     : tag_t;
  last_chan    : chan_t;
  order_fault  : boolean;
  quiet        : array [chan_t] of boolean;
  quiet_count  : count_t;

  -- environment
  event_taken  : boolean;
  common_pause : boolean;
  settled      : boolean;
  stopped      : boolean;
  early        : array [chan_t] of boolean;  -- on its way from before NEAR_LIMIT
  resumed      : boolean;                    -- a link resumed while quiet

  floor_valid  : boolean;
  floor_tag    : tag_t;

  -- checker
  passed       : array [chan_t] of boolean;  -- quiet in step, not merged since


-- Tag compares

-- Signed difference of the low bits of two tags, as the hardware forms it.
-- Tags are held relative to the oldest live tag. That changes no difference
-- modulo 2^bits, so every position of the wrap is covered.
function signed_diff(a : tag_t; b : tag_t; bits : 1..FULL_BITS) : diff_t;
var
  span : 0..16;
  d    : 0..15;
begin
  span := 1 << bits;
  d := (a - b + span) % span;
  if d >= span / 2 then
    return d - span;
  endif;
  return d;
end;

function pick_before(a : chan_t; b : chan_t) : boolean;
var
  d : diff_t;
begin
  d := signed_diff(queue[a][0].tag, queue[b][0].tag, PICK_BITS);
  return d < 0 | (d = 0 & a < b);
end;

-- A head equal to the last merged pair can only be a repeat, so the join
-- drops it with the heads that are behind.
function not_after_last(tag : tag_t; c : chan_t) : boolean;
var
  d : diff_t;
begin
  if !last_valid then
    return false;
  endif;
  d := signed_diff(tag, last_tag, FULL_BITS);
  return d < 0 | (d = 0 & c <= last_chan);
end;

function on_its_way(c : chan_t) : boolean;
begin
  return fifo_count[c] > 0 | out_valid[c];
end;

function held(c : chan_t) : boolean;
begin
  return out_valid[c] & !ready[c];
end;

-- The frame FIFO reaches the mark only while a full queue holds the output
-- register, so a frame behind a held register stands for a FIFO at the mark.
function backlog(c : chan_t) : boolean;
begin
  return fifo_count[c] > 0 & held(c);
end;

function taking_part(c : chan_t) : boolean;
begin
  return chan_en[c] & link_locked[c] & !left[c];
end;

function in_step(c : chan_t) : boolean;
begin
  return taking_part(c) & !joining[c];
end;

function idle(c : chan_t) : boolean;
begin
  return fifo_count[c] = 0 & !out_valid[c] & queue_count[c] = 0;
end;

-- A link's tags rise. With nothing of the channel in flight, only a channel
-- in step has a past tag that matters, and that is the last merged one.
function newer_than_channel(c : chan_t; t : tag_t) : boolean;
begin
  if fifo_count[c] > 0 then
    return t > fifo[c][fifo_count[c] - 1];
  elsif out_valid[c] then
    return t > out_rec[c].tag;
  elsif queue_count[c] > 0 then
    return t > queue[c][queue_count[c] - 1].tag;
  elsif in_step(c) & last_valid then
    return t > last_tag;
  endif;
  return true;
end;

function drained() : boolean;
begin
  return forall c : chan_t do idle(c) endforall;
end;


-- Queue pop

procedure pop_head(c : chan_t);
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count[c] then
      queue[c][i] := queue[c][i+1];
    endif;
  endfor;
  queue_count[c] := queue_count[c] - 1;
  undefine queue[c][queue_count[c]];
end;


-- Link premise

function any_quiet() : boolean;
begin
  return exists c : chan_t do quiet[c] endexists;
end;

procedure lift_floor(t : tag_t);
begin
  if !floor_valid | t > floor_tag then
    floor_valid := true;
    floor_tag := t;
  endif;
end;

-- The newest tag in the block
procedure raise_floor();
begin
  for c : chan_t do
    for i : 0..FIFO_DEPTH-1 do
      if i < fifo_count[c] then
        lift_floor(fifo[c][i]);
      endif;
    endfor;
    if out_valid[c] then
      lift_floor(out_rec[c].tag);
    endif;
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_count[c] then
        lift_floor(queue[c][i].tag);
      endif;
    endfor;
  endfor;
  if last_valid then
    lift_floor(last_tag);
  endif;
end;

-- Records that were discarded no longer hold the floor up
procedure trim_floor();
var
  floor : tag_t;
begin
  if floor_valid then
    floor := floor_tag;
    floor_valid := false;
    undefine floor_tag;
    raise_floor();
    if floor_valid & floor < floor_tag then
      floor_tag := floor;
    endif;
  endif;
end;

-- A frame reaches its queue within 16 cycles unless a full queue holds it,
-- so the count comes near its limit only with nothing else on its way, and
-- runs out only once every frame from before then has arrived.
function may_come_near() : boolean;
begin
  return forall c : chan_t do on_its_way(c) -> held(c) endforall;
end;

function may_run_out() : boolean;
begin
  return forall c : chan_t do early[c] -> held(c) endforall;
end;

-- Order across a quiet period needs an arrival skew under 256 cycles. So a
-- frame that comes once the count is near its limit, and until the channels
-- passed over while quiet are merged again, is newer than the floor taken
-- then, less the records discarded since. The first link to resume also
-- waits 16 cycles after the tail reached its queues. RESUME_CLEAR keeps the
-- links from resuming while the count is near its limit, and TAIL_MERGED
-- keeps the first one waiting until every queue is empty.
function may_deliver(t : tag_t) : boolean;
begin
  if floor_valid & t <= floor_tag then
    return false;
  endif;
  if !any_quiet() then
    return !RESUME_CLEAR | quiet_count != NEAR_LIMIT;
  endif;
  return resumed
         | (quiet_count >= PAST_16
            & forall c : chan_t do
                !on_its_way(c) & (!TAIL_MERGED | queue_count[c] = 0)
              endforall);
end;


-- Relative tags

-- Shift every tag down so that the oldest live tag is 0
procedure normalize();
var
  low : 0..WINDOW;
begin
  low := WINDOW;
  for c : chan_t do
    for i : 0..FIFO_DEPTH-1 do
      if i < fifo_count[c] & fifo[c][i] < low then
        low := fifo[c][i];
      endif;
    endfor;
    if out_valid[c] & out_rec[c].tag < low then
      low := out_rec[c].tag;
    endif;
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_count[c] & queue[c][i].tag < low then
        low := queue[c][i].tag;
      endif;
    endfor;
  endfor;
  if last_valid & last_tag < low then
    low := last_tag;
  endif;
  if low = WINDOW | low = 0 then
    return;
  endif;

  for c : chan_t do
    for i : 0..FIFO_DEPTH-1 do
      if i < fifo_count[c] then
        fifo[c][i] := fifo[c][i] - low;
      endif;
    endfor;
    if out_valid[c] then
      out_rec[c].tag := out_rec[c].tag - low;
    endif;
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_count[c] then
        queue[c][i].tag := queue[c][i].tag - low;
      endif;
    endfor;
  endfor;
  if last_valid then
    last_tag := last_tag - low;
  endif;
  if floor_valid then
    if floor_tag < low then
      floor_valid := false;
      undefine floor_tag;
    else
      floor_tag := floor_tag - low;
    endif;
  endif;
end;


-- Reset

startstate "core reset"
begin
  for c : chan_t do
    link_locked[c] := false;
    undefine fifo[c];
    fifo_count[c] := 0;
    rekey_seen[c] := true;
    out_valid[c] := false;
    undefine out_rec[c];
    chan_en[c] := false;
    left[c] := false;
    joining[c] := true;
    ready[c] := false;
    undefine queue[c];
    queue_count[c] := 0;
    stall_timer[c] := 0;
    quiet[c] := false;
    passed[c] := false;
    early[c] := false;
  endfor;
  started := false;
  start_timer := 0;
  ring_full := false;
  last_valid := false;
  undefine last_tag;
  undefine last_chan;
  order_fault := false;
  quiet_count := COUNTING;
  event_taken := false;
  common_pause := false;
  settled := false;
  stopped := false;
  resumed := false;
  floor_valid := false;
  undefine floor_tag;
end;


-- Links

-- One link or register event at most between two core cycles keeps the
-- state count down. The compressor's idle choice still lets the records of
-- the channels line up in every order.
ruleset c : chan_t; t : tag_t do
  rule "link delivers a frame"
    !event_taken & link_locked[c] & fifo_count[c] < FIFO_DEPTH & !common_pause
    & !stopped & newer_than_channel(c, t) & may_deliver(t)
  ==>
  begin
    event_taken := true;
    resumed := any_quiet();
    fifo[c][fifo_count[c]] := t;
    fifo_count[c] := fifo_count[c] + 1;
  end;
endruleset;

ruleset c : chan_t do
  rule "link loses lock"
    !event_taken & link_locked[c] & !settled
  ==>
  begin
    event_taken := true;
    link_locked[c] := false;
  end;

  rule "link locks"
    !event_taken & !link_locked[c] & !settled
  ==>
  begin
    event_taken := true;
    link_locked[c] := true;
  end;
endruleset;

-- A pause that begins over a backlog can still remove a lagging channel, so
-- the checked pause begins only while no channel reports one.
rule "all links pause"
  !event_taken & !common_pause & forall c : chan_t do !backlog(c) endforall
==>
begin
  event_taken := true;
  common_pause := true;
end;

rule "links resume"
  !event_taken & common_pause
==>
begin
  event_taken := true;
  common_pause := false;
end;


-- Registers and ring

ruleset c : chan_t do
  rule "CHAN_EN set"
    !event_taken & !chan_en[c] & !settled
  ==>
  begin
    event_taken := true;
    chan_en[c] := true;
  end;

  rule "CHAN_EN cleared"
    !event_taken & chan_en[c] & !settled
  ==>
  begin
    event_taken := true;
    chan_en[c] := false;
  end;
endruleset;

rule "ring fills or frees"
  !event_taken & !settled
==>
begin
  event_taken := true;
  ring_full := !ring_full;
end;

-- From here on locks, CHAN_EN and the ring stay as they are, so the
-- liveness properties ask that the merge finish its work. The links either
-- go on delivering frames or stop for good, which is decided here so that a
-- run of the first kind cannot turn into one of the second.
rule "traffic settles"
  !event_taken & !settled
==>
begin
  event_taken := true;
  settled := true;
  ring_full := false;
end;

rule "traffic settles and the links stop"
  !event_taken & !settled
==>
begin
  event_taken := true;
  settled := true;
  stopped := true;
  ring_full := false;
end;


-- One core cycle

-- Each channel's compressor may leave its frame for a later cycle (the FIFO
-- crossing latency) and may send a key record where none is forced. choice
-- holds one base-3 digit a channel. The quiet count has no length here.
-- With advance it moves on by one step in this cycle: past 16, then near
-- its limit (the quiet time, or 256 while a channel is quiet), and then it
-- runs out.
ruleset choice : 0..CHOICES-1; advance : boolean do
rule "core cycle"
  !advance
  | (QUIET_CHANNELS & started & quiet_count = COUNTING)
  | (quiet_count = PAST_16 & may_come_near())
  | (quiet_count = NEAR_LIMIT & may_run_out())
==>
var
  action      : array [chan_t] of action_t;
  taking      : array [chan_t] of boolean;
  waited      : array [chan_t] of boolean;
  head        : array [chan_t] of boolean;
  pressure    : array [chan_t] of boolean;
  discarded   : boolean;
  all_heads   : boolean;
  any_waited  : boolean;
  pick        : chan_t;
  backed      : boolean;
  some_lock   : boolean;
  all_lock    : boolean;
  arrived     : array [chan_t] of boolean;
  incoming    : array [chan_t] of rec_t;
  rest        : 0..CHOICES-1;
  activity    : boolean;
  count       : count_t;
  runs_out    : boolean;
  past_16     : boolean;
  quiet_end   : boolean;
begin
  rest := choice;
  for c : chan_t do
    switch rest % 3
      case 0: action[c] := IDLE;
      case 1: action[c] := DELTA;
      else    action[c] := KEY;
    endswitch;
    rest := rest / 3;
  endfor;

  for c : chan_t do
    taking[c] := taking_part(c);
    head[c] := queue_count[c] > 0;
    pressure[c] := head[c] & backlog(c);
    if !taking[c] then
      joining[c] := true;
      quiet[c] := false;
      passed[c] := false;
    endif;
    waited[c] := taking[c] & (WAIT_QUIET | !quiet[c]);
  endfor;

  -- Quiet count restarts after a record reaches a queue or a backlog
  activity := exists c : chan_t do taking[c] & backlog(c) endexists;
  count := quiet_count;
  runs_out := advance & count = NEAR_LIMIT;
  if advance & count < NEAR_LIMIT then
    count := count + 1;
  endif;
  past_16 := count >= PAST_16;

  -- Partition output register and compressor
  for c : chan_t do
    arrived[c] := out_valid[c] & ready[c];
    if arrived[c] then
      assert queue_count[c] < QUEUE_DEPTH "record into a full queue";
      incoming[c] := out_rec[c];
      out_valid[c] := false;
      undefine out_rec[c];
      activity := true;
    endif;
    if !out_valid[c] & fifo_count[c] > 0 & action[c] != IDLE then
      if chan_en[c] then
        out_rec[c].tag := fifo[c][0];
        out_rec[c].key := action[c] = KEY | rekey_seen[c];
        out_valid[c] := true;
      else
        assert !taking_part(c) "frame dropped while its channel takes part";
      endif;
      for i : 0..FIFO_DEPTH-1 do
        if i + 1 < fifo_count[c] then
          fifo[c][i] := fifo[c][i+1];
        endif;
      endfor;
      fifo_count[c] := fifo_count[c] - 1;
      undefine fifo[c][fifo_count[c]];
    endif;
  endfor;

  -- Channels out of the merge
  for c : chan_t do
    if !taking[c] & head[c] then
      pop_head(c);
    endif;
  endfor;

  -- Join discards
  discarded := false;
  if started then
    for c : chan_t do
      if taking[c] & joining[c] & head[c] then
        if !queue[c][0].key | not_after_last(queue[c][0].tag, c) then
          assert !passed[c] "record lost after a quiet period";
          pop_head(c);
          discarded := true;
        endif;
      endif;
    endfor;
  endif;

  -- Pick and pop
  all_heads := true;
  any_waited := false;
  for c : chan_t do
    if waited[c] then
      any_waited := true;
      all_heads := all_heads & head[c];
    endif;
  endfor;
  if started & !discarded & !ring_full & any_waited & all_heads then
    undefine pick;
    for c : chan_t do
      if waited[c] then
        if isundefined(pick) then
          pick := c;
        elsif pick_before(c, pick) then
          pick := c;
        endif;
      endif;
    endfor;

    if last_valid then
      assert queue[pick][0].tag > last_tag
             | (queue[pick][0].tag = last_tag & pick > last_chan)
             "merged out of order";
      if not_after_last(queue[pick][0].tag, pick) then
        order_fault := true;
      endif;
    endif;
    if joining[pick] then
      assert queue[pick][0].key "join merged a delta";
      joining[pick] := false;
    endif;
    passed[pick] := false;
    last_valid := true;
    last_tag := queue[pick][0].tag;
    last_chan := pick;
    pop_head(pick);
  endif;

  -- Queue write
  for c : chan_t do
    if arrived[c] then
      queue[c][queue_count[c]] := incoming[c];
      queue_count[c] := queue_count[c] + 1;
    endif;
  endfor;

  -- Quiet channels. A record that reaches a quiet channel's queue, or any
  -- empty queue once the count is past 16, ends quiet for every channel from
  -- the next cycle, and no channel goes quiet in that cycle.
  quiet_end := exists c : chan_t do
                 arrived[c] & (quiet[c] | (EMPTY_END & past_16 & !head[c]))
               endexists;
  for c : chan_t do
    if quiet_end then
      quiet[c] := false;
    elsif runs_out & taking[c] & (QUIET_HEAD | !head[c]) & !quiet[c]
          & !arrived[c] then
      quiet[c] := true;
      passed[c] := passed[c] | !joining[c];
      if QUIET_JOIN then
        joining[c] := true;
      endif;
    endif;
  endfor;
  if !any_quiet() then
    resumed := false;
  endif;

  -- Quiet count for the next cycle
  if !started | activity then
    quiet_count := COUNTING;
  else
    quiet_count := count;
  endif;
  for c : chan_t do
    if advance & quiet_count = NEAR_LIMIT & !runs_out then
      early[c] := on_its_way(c);
    else
      early[c] := early[c] & on_its_way(c) & quiet_count = NEAR_LIMIT;
    endif;
  endfor;
  if (advance & quiet_count = NEAR_LIMIT & !runs_out)
     | (runs_out & exists c : chan_t do passed[c] endexists) then
    raise_floor();
  elsif floor_valid then
    trim_floor();
  endif;
  if !(quiet_count = NEAR_LIMIT & !any_quiet())
     & !exists c : chan_t do passed[c] endexists then
    floor_valid := false;
    undefine floor_tag;
  endif;

  -- Stall timers
  for c : chan_t do
    backed := false;
    for d : chan_t do
      if d != c & taking[d] & pressure[d] then
        backed := true;
      endif;
    endfor;
    if !taking[c] | head[c] then
      stall_timer[c] := 0;
    elsif started & backed then
      if stall_timer[c] = STALL_LIMIT - 1 then
        assert !common_pause "common pause removed a channel";
        left[c] := true;
        joining[c] := true;
        passed[c] := false;
        stall_timer[c] := 0;
      else
        stall_timer[c] := stall_timer[c] + 1;
      endif;
    endif;
  endfor;

  -- Start
  if !started then
    some_lock := false;
    all_lock := true;
    for c : chan_t do
      if chan_en[c] then
        some_lock := some_lock | link_locked[c];
        all_lock := all_lock & link_locked[c];
      endif;
    endfor;
    if some_lock & all_lock then
      started := true;
      start_timer := 0;
    elsif !some_lock then
      start_timer := 0;
    elsif start_timer = STALL_LIMIT - 1 then
      started := true;
      start_timer := 0;
    else
      start_timer := start_timer + 1;
    endif;
  endif;

  -- Rejoin after stall, rekey and ready
  for c : chan_t do
    if left[c] & arrived[c] then
      left[c] := false;
    endif;
    rekey_seen[c] := joining[c];
    ready[c] := queue_count[c] < QUEUE_DEPTH;
  endfor;

  event_taken := false;
  normalize();
end;
endruleset;


-- Properties

invariant "no order fault"
  !order_fault;

invariant "an idle channel in step was merged last"
  forall c : chan_t do
    (in_step(c) & idle(c) & !passed[c]) -> (last_valid & last_chan = c)
  endforall;

invariant "ready counts the queue"
  forall c : chan_t do
    ready[c] -> queue_count[c] < QUEUE_DEPTH
  endforall;

invariant "a quiet channel has no head"
  forall c : chan_t do
    quiet[c] -> queue_count[c] = 0
  endforall;

liveness "queues drain and channels join once traffic settles"
  !PROGRESS_CHECK | !settled | stopped
  | (drained()
     & forall c : chan_t do taking_part(c) -> !joining[c] endforall);

liveness "the tail is merged once the links stop"
  !PROGRESS_CHECK | !stopped | drained();
