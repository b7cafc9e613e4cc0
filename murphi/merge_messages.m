-- Mogote-TAG merge: records, ready, rekey, join and leave

-- NCHAN may be 2 or 3
const
  NCHAN       : 2;
  WINDOW      : 4;
  PICK_BITS   : 3;
  FULL_BITS   : 4;
  FIFO_DEPTH  : 1;
  MARK        : 1;
  QUEUE_DEPTH : 2;
  STALL_LIMIT : 2;
  CHOICES     : 3 * 3 * (NCHAN = 3 ? 3 : 1);

type
  chan_t   : 0..NCHAN-1;
  tag_t    : 0..WINDOW-1;
  diff_t   : -8..7;
  action_t : enum { IDLE, DELTA, KEY };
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

  -- environment
  event_taken  : boolean;
  common_pause : boolean;
  settled      : boolean;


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

function backlog(c : chan_t) : boolean;
begin
  return fifo_count[c] >= MARK;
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
  endfor;
  started := false;
  start_timer := 0;
  ring_full := false;
  last_valid := false;
  undefine last_tag;
  undefine last_chan;
  order_fault := false;
  event_taken := false;
  common_pause := false;
  settled := false;
end;


-- Links

-- One link or register event at most between two core cycles keeps the
-- state count down. The compressor's idle choice still lets the records of
-- the channels line up in every order.
ruleset c : chan_t; t : tag_t do
  rule "link delivers a frame"
    !event_taken & link_locked[c] & fifo_count[c] < FIFO_DEPTH & !common_pause
    & newer_than_channel(c, t)
  ==>
  begin
    event_taken := true;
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
-- liveness property asks that the merge finish its work.
rule "traffic settles"
  !event_taken & !settled
==>
begin
  event_taken := true;
  settled := true;
  ring_full := false;
end;


-- One core cycle

-- Each channel's compressor may leave its frame for a later cycle (the FIFO
-- crossing latency) and may send a key record where none is forced. choice
-- holds one base-3 digit a channel.
ruleset choice : 0..CHOICES-1 do
rule "core cycle"
  true
==>
var
  action    : array [chan_t] of action_t;
  taking    : array [chan_t] of boolean;
  head      : array [chan_t] of boolean;
  pressure  : array [chan_t] of boolean;
  discarded : boolean;
  all_heads : boolean;
  any_taking : boolean;
  pick      : chan_t;
  waiting   : boolean;
  some_lock : boolean;
  all_lock  : boolean;
  arrived   : array [chan_t] of boolean;
  incoming  : array [chan_t] of rec_t;
  rest      : 0..CHOICES-1;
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
    endif;
  endfor;

  -- Partition output register and compressor
  for c : chan_t do
    arrived[c] := out_valid[c] & ready[c];
    if arrived[c] then
      assert queue_count[c] < QUEUE_DEPTH "record into a full queue";
      incoming[c] := out_rec[c];
      out_valid[c] := false;
      undefine out_rec[c];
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
          pop_head(c);
          discarded := true;
        endif;
      endif;
    endfor;
  endif;

  -- Pick and pop
  all_heads := true;
  any_taking := false;
  for c : chan_t do
    if taking[c] then
      any_taking := true;
      all_heads := all_heads & head[c];
    endif;
  endfor;
  if started & !discarded & !ring_full & any_taking & all_heads then
    undefine pick;
    for c : chan_t do
      if taking[c] then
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

  -- Stall timers
  for c : chan_t do
    waiting := false;
    if started & !ring_full & taking[c] & !head[c] then
      for d : chan_t do
        if d != c & taking[d] & pressure[d] then
          waiting := true;
        endif;
      endfor;
    endif;
    if waiting & stall_timer[c] = STALL_LIMIT - 1 then
      assert !common_pause "common pause removed a channel";
      left[c] := true;
      joining[c] := true;
      stall_timer[c] := 0;
    elsif waiting then
      stall_timer[c] := stall_timer[c] + 1;
    else
      stall_timer[c] := 0;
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
    elsif some_lock | start_timer > 0 then
      if start_timer = STALL_LIMIT - 1 then
        started := true;
        start_timer := 0;
      else
        start_timer := start_timer + 1;
      endif;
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
    (in_step(c) & idle(c)) -> (last_valid & last_chan = c)
  endforall;

invariant "ready counts the queue"
  forall c : chan_t do
    ready[c] -> queue_count[c] < QUEUE_DEPTH
  endforall;

liveness "queues drain and channels join once traffic settles"
  !settled
  | (drained()
     & forall c : chan_t do taking_part(c) -> !joining[c] endforall);
