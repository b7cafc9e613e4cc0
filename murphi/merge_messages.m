-- Mogote-TAG merge: records, ready, rekey, join, leave and the Tail rule

-- NCHAN may be 2 or 3. Times are core cycles, scaled down.
const
  -- Scenarios, which narrow when and what the links may deliver
  FREE_RESUME      : 0;
  RESUME_AT_LIMIT  : 1;      -- frames can reach the FIFOs as the quiet time runs out
  RESUME_RING_FULL : 2;      -- a tail record waits behind a full ring
  TAGS_APART       : 3;      -- scripted tags, see script_tag

  -- What makes a cycle active
  FRAMES_AT_FIFO   : 0;      -- frame pulses and backlog
  RECORDS_AT_QUEUE : 1;      -- pushes and backlog, the rule before
  BACKLOG_ONLY     : 2;

  NCHAN            : 2;
  WINDOW           : 2;
  PICK_BITS        : 3;
  FULL_BITS        : 4;
  PART_DEPTH       : 2;      -- the mark, with one record below it
  QUEUE_DEPTH      : 2;
  STALL_LIMIT      : 3;      -- also bounds the arrival skew
  LATENCY          : 1;      -- pins to queue while the queue has room
  RESTART          : 1;      -- a partition's restart after its queue was full
  PULSE_MIN        : 1;      -- pins to ev_frame
  PULSE_MAX        : 2;      -- at most LATENCY + RESTART
  READ_DELAY       : 1;      -- ev_frame to the compressor's read, 0 or 1
  SILENT_RUN       : 1;      -- empty cycles before now that make a channel silent
  MARGIN           : 4;
  QUIET_TIME       : STALL_LIMIT + MARGIN;
  HELD             : 3;      -- records of each high channel in TAGS_APART
  ACTIVITY         : FRAMES_AT_FIFO;
  PROGRESS_CHECK   : true;   -- false: the liveness properties always hold
  DRAIN_CHECK      : true;   -- false: the drain bound always holds
  DRAIN_ALLOWANCE  : 3;      -- cycles past the quiet time to an empty block
  DRAIN_LIMIT      : QUIET_TIME + DRAIN_ALLOWANCE + STALL_LIMIT;
  FIXED_LINKS      : false;  -- links locked and enabled from reset
  RING_EVENTS      : true;
  SCENARIO         : FREE_RESUME;
  OFFERS           : (SCENARIO = TAGS_APART ? 2 : WINDOW + 1);
  OFFER_CHOICES    : OFFERS * OFFERS * (NCHAN = 3 ? OFFERS : 1);
  PUSH_CHOICES     : 3 * 3 * (NCHAN = 3 ? 3 : 1);
  PULSE_CHOICES    : (PULSE_MAX > PULSE_MIN ? 2 : 1);
  READ_CHOICES     : (READ_DELAY > 0 ? 2 : 1);

  -- Faults, set only to check the model
  PAST_SILENT      : false;  -- a non-tail head is popped past a silent channel
  TAIL_RULE        : true;   -- false: the merge waits for every channel
  ENABLE_RISE      : true;   -- false: a CHAN_EN rise makes no cycle active

type
  chan_t   : 0..NCHAN-1;
  tag_t    : 0..WINDOW-1;
  diff_t   : -16..15;
  age_t    : 0..LATENCY+RESTART;
  frame_t  : record
               tag  : tag_t;
               age  : age_t;
               fifo : boolean;  -- ev_frame has pulsed
               read : boolean;  -- read by the compressor and kept
             end;
  rec_t    : record
               tag  : tag_t;
               key  : boolean;
               tail : boolean;
             end;

var
  -- links
  link_locked  : array [chan_t] of boolean;
  recent       : array [chan_t] of array [0..STALL_LIMIT-2] of tag_t;
  floor_valid  : boolean;
  floor_tag    : tag_t;
  sent         : array [chan_t] of 0..HELD;  -- frames of the script delivered

  -- partitions
  part         : array [chan_t] of array [0..PART_DEPTH-1] of frame_t;
  part_count   : array [chan_t] of 0..PART_DEPTH;
  rekey_seen   : array [chan_t] of boolean;
  room_before  : array [chan_t] of 0..RESTART;

  -- top channel queues and merge
  chan_en      : array [chan_t] of boolean;
  chan_en_last : array [chan_t] of boolean;  -- CHAN_EN in the last core cycle
  left         : array [chan_t] of boolean;
  joining      : array [chan_t] of boolean;
  ready        : array [chan_t] of boolean;
  queue        : array [chan_t] of array [0..QUEUE_DEPTH-1] of rec_t;
  queue_count  : array [chan_t] of 0..QUEUE_DEPTH;
  empty_before : array [chan_t] of 0..SILENT_RUN;
  stall_timer  : array [chan_t] of 0..STALL_LIMIT-1;
  started      : boolean;
  start_timer  : 0..STALL_LIMIT-1;
  quiet_count  : 0..QUIET_TIME+1;
  ring_full    : boolean;
  last_valid   : boolean;
  last_tag     : tag_t;
  last_chan    : chan_t;
  order_fault  : boolean;

  -- environment
  event_taken  : boolean;
  common_pause : boolean;
  settled      : boolean;
  stopped      : boolean;
  frame_last   : boolean;  -- a frame reached some pins in the last cycle

  -- checker
  timed        : boolean;  -- the links stopped right after their last frame
  marked       : boolean;  -- backlog since then
  since_stop   : 0..DRAIN_LIMIT;
  passed       : array [chan_t] of boolean;  -- in step, passed while silent
  held         : boolean;                    -- a non-tail head waits for a silent channel
  held_chan    : chan_t;
  held_silent  : 0..NCHAN;


-- Tag compares

-- Signed difference of the low bits of two tags, as the hardware forms it.
-- Tags are held relative to the oldest live tag. That changes no difference
-- modulo 2^bits, so every position of the wrap is covered.
function signed_diff(a : tag_t; b : tag_t; bits : 1..FULL_BITS) : diff_t;
var
  span : 0..32;
  d    : 0..31;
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

-- The frame FIFO at the mark
function backlog(c : chan_t) : boolean;
begin
  return part_count[c] = PART_DEPTH;
end;

function taking_part(c : chan_t) : boolean;
begin
  return chan_en[c] & link_locked[c] & !left[c];
end;

function in_step(c : chan_t) : boolean;
begin
  return taking_part(c) & !joining[c];
end;

function silent(c : chan_t) : boolean;
begin
  return taking_part(c) & queue_count[c] = 0 & empty_before[c] = SILENT_RUN;
end;

function idle(c : chan_t) : boolean;
begin
  return part_count[c] = 0 & queue_count[c] = 0;
end;

function drained() : boolean;
begin
  return forall c : chan_t do idle(c) endforall;
end;

-- A link's tags rise. With nothing of the channel in flight, only a channel
-- in step has a past tag that matters, and that is the last merged one.
function newer_than_channel(c : chan_t; t : tag_t) : boolean;
begin
  if part_count[c] > 0 then
    return t > part[c][part_count[c] - 1].tag;
  elsif queue_count[c] > 0 then
    return t > queue[c][queue_count[c] - 1].tag;
  elsif in_step(c) & last_valid & !passed[c] then
    return t > last_tag;
  endif;
  return true;
end;

-- Arrival skew under STALL_LIMIT: a frame is newer than every frame that
-- reached any link's pins STALL_LIMIT or more cycles before it.
function above_floor(t : tag_t) : boolean;
begin
  return !floor_valid | t > floor_tag;
end;

-- A frame reaches its FIFO PULSE_MIN to PULSE_MAX cycles after its pins.
-- late is chosen in each cycle for every link together.
function pulses(f : frame_t; late : boolean) : boolean;
begin
  return !f.fifo
         & (f.age = PULSE_MAX | (f.age >= PULSE_MIN & !late));
end;

-- The compressor reads a frame and keeps or discards it by cfg_enable in
-- the cycle of its pulse or, when wait is chosen, in the next one, but never
-- after the frame is LATENCY + RESTART cycles past its pins. Only a frame
-- that pulses while its channel is disabled waits. An enabled channel's
-- frame that waited would be kept as well, or discarded after CHAN_EN fell,
-- as the push drops it then.
function waits(c : chan_t; f : frame_t; late : boolean; wait : boolean) : boolean;
begin
  return wait & !chan_en[c] & pulses(f, late) & f.age < LATENCY + RESTART;
end;

function reads(c : chan_t; f : frame_t; late : boolean; wait : boolean) : boolean;
begin
  if f.read then
    return false;
  elsif f.fifo then
    return true;
  endif;
  return pulses(f, late) & !waits(c, f, late, wait);
end;

-- wait is chosen for every link together, and only where it counts.
function may_wait(late : boolean) : boolean;
begin
  return exists c : chan_t do
           exists i : 0..PART_DEPTH-1 do
             i < part_count[c] & waits(c, part[c][i], late, true)
           endexists
         endexists;
end;

function head_kept(c : chan_t; late : boolean; wait : boolean) : boolean;
begin
  return part_count[c] > 0
         & (part[c][0].read | (reads(c, part[c][0], late, wait) & chan_en[c]));
end;

-- The partition must push its oldest record once that record is
-- LATENCY + RESTART cycles past its pins and the queue has had room for
-- RESTART + 1 cycles, this one included. Before that it may hold it.
function must_push(c : chan_t; late : boolean; wait : boolean) : boolean;
begin
  return head_kept(c, late, wait) & ready[c] & room_before[c] = RESTART
         & part[c][0].age = LATENCY + RESTART;
end;

-- Tags apart: channel 0 is the low channel and carries tag 0 alone, and
-- each other channel carries HELD tags above all of the channel before it.
function script_count(c : chan_t) : 0..HELD;
begin
  return (c = 0 ? 1 : HELD);
end;

function script_tag(c : chan_t) : tag_t;
begin
  return (c = 0 ? 0 : 1 + (c - 1) * HELD + sent[c]);
end;

function offered_tag(c : chan_t; offered : 1..OFFERS-1) : tag_t;
begin
  if SCENARIO = TAGS_APART then
    return script_tag(c);
  endif;
  return offered - 1;
end;

-- Choices of a core cycle, one digit a channel
function offer_of(offer : 0..OFFER_CHOICES-1; c : chan_t) : 0..OFFERS-1;
var
  rest : 0..OFFER_CHOICES-1;
begin
  rest := offer;
  for i : chan_t do
    if i < c then
      rest := rest / OFFERS;
    endif;
  endfor;
  return rest % OFFERS;
end;

function push_of(push : 0..PUSH_CHOICES-1; c : chan_t) : 0..2;
var
  rest : 0..PUSH_CHOICES-1;
begin
  rest := push;
  for i : chan_t do
    if i < c then
      rest := rest / 3;
    endif;
  endfor;
  return rest % 3;
end;

-- Traffic that goes on keeps the quiet count low. Past that, a scenario
-- lets the links resume only where its case arises, until traffic settles.
-- At the limit, the first frames back reach their FIFOs from three cycles
-- before the quiet time runs out to the cycle after.
function scenario_allows() : boolean;
begin
  if !started | settled | quiet_count <= LATENCY + RESTART then
    return true;
  endif;
  switch SCENARIO
    case RESUME_AT_LIMIT:
      return quiet_count + PULSE_MAX + 2 >= QUIET_TIME;
    case RESUME_RING_FULL:
      return quiet_count < QUIET_TIME
             | (ring_full
                & exists c : chan_t do
                    queue_count[c] > 0 & queue[c][0].tail
                  endexists);
  endswitch;
  return true;
end;

function may_deliver(c : chan_t; offered : 0..OFFERS-1) : boolean;
begin
  if offered = 0 then
    return true;
  endif;
  if SCENARIO = TAGS_APART & sent[c] = script_count(c) then
    return false;
  endif;
  return link_locked[c] & !common_pause & !stopped
         & part_count[c] < PART_DEPTH & scenario_allows()
         & newer_than_channel(c, offered_tag(c, offered))
         & above_floor(offered_tag(c, offered));
end;

function may_push(c : chan_t; action : 0..2; late : boolean; wait : boolean) : boolean;
begin
  if action = 0 then
    return !must_push(c, late, wait);
  endif;
  return head_kept(c, late, wait) & ready[c] & (action = 2 | !rekey_seen[c]);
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


procedure remove_frame(c : chan_t; n : 0..PART_DEPTH-1);
begin
  for i : 0..PART_DEPTH-1 do
    if i >= n & i + 1 < part_count[c] then
      part[c][i] := part[c][i+1];
    endif;
  endfor;
  part_count[c] := part_count[c] - 1;
  undefine part[c][part_count[c]];
end;


-- Relative tags

procedure lower(var low : 0..WINDOW; t : tag_t);
begin
  if t < low then
    low := t;
  endif;
end;

-- Shift every tag down so that the oldest live tag is 0. A floor below
-- every live tag no longer limits a new one. Scripted tags stay as they
-- are.
--
-- Every frame to come is above the floor. So a recent tag at or below it
-- is dropped, and with no record in the block at or below the floor, the
-- last merged tag is raised to the floor, which changes no compare to come.
-- Without this the window would have to hold the gap between them.
procedure normalize();
var
  low   : 0..WINDOW;
  below : boolean;
begin
  if floor_valid then
    below := false;
    for c : chan_t do
      for i : 0..STALL_LIMIT-2 do
        if !isundefined(recent[c][i]) then
          if recent[c][i] <= floor_tag then
            undefine recent[c][i];
          endif;
        endif;
      endfor;
      for i : 0..PART_DEPTH-1 do
        if i < part_count[c] then
          below := below | part[c][i].tag <= floor_tag;
        endif;
      endfor;
      for i : 0..QUEUE_DEPTH-1 do
        if i < queue_count[c] then
          below := below | queue[c][i].tag <= floor_tag;
        endif;
      endfor;
    endfor;
    if last_valid & !below & last_tag < floor_tag then
      last_tag := floor_tag;
    endif;
  endif;

  low := WINDOW;
  for c : chan_t do
    for i : 0..PART_DEPTH-1 do
      if i < part_count[c] then
        lower(low, part[c][i].tag);
      endif;
    endfor;
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_count[c] then
        lower(low, queue[c][i].tag);
      endif;
    endfor;
    for i : 0..STALL_LIMIT-2 do
      if !isundefined(recent[c][i]) then
        lower(low, recent[c][i]);
      endif;
    endfor;
  endfor;
  if last_valid then
    lower(low, last_tag);
  endif;
  if floor_valid & (low = WINDOW | floor_tag < low) then
    floor_valid := false;
    undefine floor_tag;
  endif;
  if low = WINDOW | low = 0 | SCENARIO = TAGS_APART then
    return;
  endif;

  for c : chan_t do
    for i : 0..PART_DEPTH-1 do
      if i < part_count[c] then
        part[c][i].tag := part[c][i].tag - low;
      endif;
    endfor;
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_count[c] then
        queue[c][i].tag := queue[c][i].tag - low;
      endif;
    endfor;
    for i : 0..STALL_LIMIT-2 do
      if !isundefined(recent[c][i]) then
        recent[c][i] := recent[c][i] - low;
      endif;
    endfor;
  endfor;
  if last_valid then
    last_tag := last_tag - low;
  endif;
  if floor_valid then
    floor_tag := floor_tag - low;
  endif;
end;


-- Reset

startstate "core reset"
begin
  for c : chan_t do
    link_locked[c] := FIXED_LINKS;
    undefine recent[c];
    sent[c] := 0;
    undefine part[c];
    part_count[c] := 0;
    rekey_seen[c] := true;
    room_before[c] := 0;
    chan_en[c] := FIXED_LINKS;
    chan_en_last[c] := FIXED_LINKS;
    left[c] := false;
    joining[c] := true;
    ready[c] := false;
    undefine queue[c];
    queue_count[c] := 0;
    empty_before[c] := 0;
    stall_timer[c] := 0;
    passed[c] := false;
  endfor;
  floor_valid := false;
  undefine floor_tag;
  started := false;
  start_timer := 0;
  quiet_count := 0;
  ring_full := false;
  last_valid := false;
  undefine last_tag;
  undefine last_chan;
  order_fault := false;
  event_taken := false;
  common_pause := false;
  settled := false;
  stopped := false;
  frame_last := false;
  timed := false;
  marked := false;
  since_stop := 0;
  held := false;
  undefine held_chan;
  held_silent := 0;
end;


-- Link and register events

-- One event at most between two core cycles keeps the state count down.
-- Frames are not events: every link may deliver one in each core cycle.
ruleset c : chan_t do
  rule "link loses lock"
    !event_taken & link_locked[c] & !settled & !FIXED_LINKS
  ==>
  begin
    event_taken := true;
    link_locked[c] := false;
  end;

  rule "link locks"
    !event_taken & !link_locked[c] & !settled & !FIXED_LINKS
  ==>
  begin
    event_taken := true;
    link_locked[c] := true;
  end;

  rule "CHAN_EN set"
    !event_taken & !chan_en[c] & !settled & !FIXED_LINKS
  ==>
  begin
    event_taken := true;
    chan_en[c] := true;
  end;

  rule "CHAN_EN cleared"
    !event_taken & chan_en[c] & !settled & !FIXED_LINKS
  ==>
  begin
    event_taken := true;
    chan_en[c] := false;
  end;
endruleset;

-- A pause that begins over a backlog can still remove a lagging channel, so
-- the checked pause begins only while no channel reports one.
rule "all links pause"
  !event_taken & !common_pause & !stopped
  & forall c : chan_t do !backlog(c) endforall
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

rule "ring fills or frees"
  !event_taken & !settled & RING_EVENTS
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
  !event_taken & !settled & !common_pause
==>
begin
  event_taken := true;
  settled := true;
  ring_full := false;
end;

-- The drain bound counts from the last frame at the pins, so it is checked
-- when the links stop right after that frame's cycle with the ring free. A
-- stop after some idle cycles does the same unless an event came between.
rule "traffic settles and the links stop"
  !event_taken & !settled
==>
begin
  event_taken := true;
  settled := true;
  stopped := true;
  timed := frame_last & !ring_full;
  common_pause := false;
  ring_full := false;
end;


-- One core cycle

-- offer holds one digit a link in base OFFERS: 0 for no frame at the pins,
-- 1 + t for a frame with tag t, or 1 for the next scripted frame. push holds
-- one base-3 digit a channel: hold the partition's oldest record, or push it
-- as a delta or as a key record. pulse is 1 when frames that may reach their
-- FIFOs in this cycle or the next wait for the next. wait is 1 when a
-- disabled channel's frame that pulses now is read in the next cycle.
ruleset offer : 0..OFFER_CHOICES-1; push : 0..PUSH_CHOICES-1;
        pulse : 0..PULSE_CHOICES-1; wait : 0..READ_CHOICES-1 do
rule "core cycle"
  (wait = 0 | may_wait(pulse = 1))
  & forall c : chan_t do
      may_deliver(c, offer_of(offer, c))
      & may_push(c, push_of(push, c), pulse = 1, wait = 1)
    endforall
==>
var
  taking      : array [chan_t] of boolean;
  head        : array [chan_t] of boolean;
  pressure    : array [chan_t] of boolean;
  quiet       : array [chan_t] of boolean;
  waited      : array [chan_t] of boolean;
  arrived     : array [chan_t] of boolean;
  incoming    : array [chan_t] of rec_t;
  delivered   : array [chan_t] of 0..OFFERS-1;
  pulsed      : boolean;
  reading     : boolean;
  waited_read : boolean;
  discarded   : boolean;
  all_heads   : boolean;
  any_waited  : boolean;
  any_silent  : boolean;
  silent_now  : 0..NCHAN;
  marking     : boolean;
  pick        : chan_t;
  may_pop     : boolean;
  activity    : boolean;
  backed      : boolean;
  some_lock   : boolean;
  all_lock    : boolean;
  floor       : 0..WINDOW;
begin
  for c : chan_t do
    delivered[c] := offer_of(offer, c);
    taking[c] := taking_part(c);
    head[c] := queue_count[c] > 0;
    pressure[c] := head[c] & backlog(c);
    quiet[c] := silent(c);
    if !taking[c] then
      joining[c] := true;
      passed[c] := false;
    endif;
  endfor;

  -- Active cycle
  activity := exists c : chan_t do taking[c] & backlog(c) endexists;
  if activity & stopped & timed then
    marked := true;
  endif;
  if ENABLE_RISE & exists c : chan_t do chan_en[c] & !chan_en_last[c] endexists then
    activity := true;
  endif;

  -- Frame pulses and the compressor's read
  pulsed := false;
  for c : chan_t do
    for i := PART_DEPTH-1 to 0 by -1 do
      if i < part_count[c] then
        reading := reads(c, part[c][i], pulse = 1, wait = 1);
        waited_read := part[c][i].fifo;
        if pulses(part[c][i], pulse = 1) then
          part[c][i].fifo := true;
          pulsed := pulsed | chan_en[c];
        endif;
        if reading then
          cover "a frame kept after CHAN_EN rose between its pulse and its read"
            FIXED_LINKS | READ_DELAY = 0
            | (waited_read & chan_en[c] & !chan_en_last[c]);
          if chan_en[c] then
            part[c][i].read := true;
          else
            remove_frame(c, i);
          endif;
        endif;
      endif;
    endfor;
  endfor;
  if ACTIVITY = FRAMES_AT_FIFO & pulsed then
    activity := true;
  endif;

  -- Tail records
  marking := started & quiet_count >= QUIET_TIME;
  if marking then
    for c : chan_t do
      for i : 0..QUEUE_DEPTH-1 do
        if i < queue_count[c] then
          queue[c][i].tail := true;
        endif;
      endfor;
    endfor;
  endif;

  -- Partition push
  for c : chan_t do
    arrived[c] := false;
    if push_of(push, c) != 0 then
      assert part[c][0].read "record made from a frame not yet read";
      if chan_en[c] then
        assert queue_count[c] < QUEUE_DEPTH "record into a full queue";
        arrived[c] := true;
        incoming[c].tag := part[c][0].tag;
        incoming[c].key := push_of(push, c) = 2;
        incoming[c].tail := false;
        if ACTIVITY = RECORDS_AT_QUEUE then
          activity := true;
        endif;
      else
        assert !taking_part(c) "frame dropped while its channel takes part";
      endif;
      remove_frame(c, 0);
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

  -- Pick and pop. A silent channel is not waited for, but then the merge
  -- pops only while quiet or a tail record.
  all_heads := true;
  any_waited := false;
  any_silent := false;
  silent_now := 0;
  for c : chan_t do
    waited[c] := taking[c] & (!quiet[c] | !TAIL_RULE);
    if waited[c] then
      any_waited := true;
      all_heads := all_heads & head[c];
    elsif taking[c] then
      any_silent := true;
      silent_now := silent_now + 1;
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
    may_pop := !any_silent | marking | queue[pick][0].tail | PAST_SILENT;

    if may_pop then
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
      cover "a silent channel's record merged ahead of a head that waited for it"
        !TAIL_RULE | (held & pick != held_chan);
      cover "a lagging channel's record merged ahead of a head held by two silent channels"
        NCHAN < 3 | (held & pick != held_chan & held_silent >= 2);
      held := false;
      undefine held_chan;
      held_silent := 0;
      for c : chan_t do
        if quiet[c] & !joining[c] then
          passed[c] := true;
        endif;
      endfor;
      passed[pick] := false;
      last_valid := true;
      last_tag := queue[pick][0].tag;
      last_chan := pick;
      pop_head(pick);
    else
      held := true;
      held_chan := pick;
      held_silent := silent_now;
    endif;
  endif;

  cover "a frame reaches its FIFO as the quiet time runs out while a channel is silent"
    !TAIL_RULE | ACTIVITY != FRAMES_AT_FIFO
    | (pulsed & quiet_count = QUIET_TIME & any_silent);

  -- Queue write
  for c : chan_t do
    if arrived[c] then
      cover "a record pushed behind a tail record while the ring is full"
        !RING_EVENTS
        | (ring_full & queue_count[c] > 0 & queue[c][queue_count[c]-1].tail);
      queue[c][queue_count[c]] := incoming[c];
      queue[c][queue_count[c]].tail := false;
      queue_count[c] := queue_count[c] + 1;
    endif;
  endfor;

  -- Frames at the pins, ages and the skew floor
  for c : chan_t do
    for i : 0..PART_DEPTH-1 do
      if i < part_count[c] & part[c][i].age < LATENCY + RESTART then
        part[c][i].age := part[c][i].age + 1;
      endif;
    endfor;
    if delivered[c] > 0 then
      part[c][part_count[c]].tag := offered_tag(c, delivered[c]);
      part[c][part_count[c]].age := 1;
      part[c][part_count[c]].fifo := false;
      part[c][part_count[c]].read := false;
      part_count[c] := part_count[c] + 1;
    endif;
    if !isundefined(recent[c][STALL_LIMIT-2]) then
      floor := recent[c][STALL_LIMIT-2];
      if !floor_valid | floor > floor_tag then
        floor_valid := true;
        floor_tag := floor;
      endif;
    endif;
    for i := STALL_LIMIT-2 to 1 by -1 do
      if isundefined(recent[c][i-1]) then
        undefine recent[c][i];
      else
        recent[c][i] := recent[c][i-1];
      endif;
    endfor;
    undefine recent[c][0];
    if delivered[c] > 0 then
      recent[c][0] := offered_tag(c, delivered[c]);
      if SCENARIO = TAGS_APART then
        sent[c] := sent[c] + 1;
      endif;
    endif;
  endfor;
  frame_last := exists c : chan_t do delivered[c] > 0 endexists;

  -- Quiet count: cycles since the last active one
  if !started | activity then
    quiet_count := 1;
  elsif quiet_count <= QUIET_TIME then
    quiet_count := quiet_count + 1;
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

  -- Rejoin after stall, rekey, silent run, room and ready
  for c : chan_t do
    if left[c] & arrived[c] then
      left[c] := false;
    endif;
    rekey_seen[c] := joining[c];
    if head[c] then
      empty_before[c] := 0;
    elsif empty_before[c] < SILENT_RUN then
      empty_before[c] := empty_before[c] + 1;
    endif;
    if !ready[c] then
      room_before[c] := 0;
    elsif room_before[c] < RESTART then
      room_before[c] := room_before[c] + 1;
    endif;
    ready[c] := queue_count[c] < QUEUE_DEPTH;
    chan_en_last[c] := chan_en[c];
  endfor;

  if !stopped | !timed | drained() then
    since_stop := 0;
  elsif since_stop < DRAIN_LIMIT then
    since_stop := since_stop + 1;
  endif;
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

-- Cycles after the last frame's, with STALL_LIMIT more once a FIFO is at
-- the mark
invariant "the block drains within the bound after the last frame"
  !DRAIN_CHECK | !stopped | !timed | drained()
  | since_stop < QUIET_TIME + DRAIN_ALLOWANCE + (marked ? STALL_LIMIT : 0);

-- A scripted link may never send, and its channel then never joins.
liveness "queues drain and channels join once traffic settles"
  !PROGRESS_CHECK | !settled | stopped
  | (drained()
     & (SCENARIO = TAGS_APART
        | forall c : chan_t do taking_part(c) -> !joining[c] endforall));

liveness "the tail is merged once the links stop"
  !PROGRESS_CHECK | !stopped | drained();
