-- Mogote-TAG merge pipeline, one core cycle a step

-- NCHAN may be 2 or 3. Every pair of live tags is at most WINDOW - 1 apart.
const
  NCHAN          : 2;
  WINDOW         : 4;
  PICK_BITS      : 3;
  FULL_BITS      : 4;
  QUEUE_DEPTH    : 2;
  SILENT_RUN     : 1;
  TAIL_RECORDS   : true;  -- false: the quiet time never runs out
  PAST_SILENT    : false; -- a non-tail head is popped past a silent channel
  OFFERS         : WINDOW + 1;
  CHOICES        : OFFERS * OFFERS * (NCHAN = 3 ? OFFERS : 1);
  EVENTS         : NCHAN + 3;

type
  chan_t   : 0..NCHAN-1;
  tag_t    : 0..WINDOW-1;
  diff_t   : -8..7;
  offer_t  : 0..OFFERS-1;
  rec_t    : record
               tag  : tag_t;
               key  : boolean;
               tail : boolean;
             end;

var
  -- partition
  out_valid   : array [chan_t] of boolean;
  out_rec     : array [chan_t] of rec_t;
  rekey_seen  : array [chan_t] of boolean;

  -- top
  member      : array [chan_t] of boolean;  -- enabled and locked
  joining     : array [chan_t] of boolean;
  ready       : array [chan_t] of boolean;
  queue       : array [chan_t] of array [0..QUEUE_DEPTH-1] of rec_t;
  queue_count : array [chan_t] of 0..QUEUE_DEPTH;
  empty_before : array [chan_t] of 0..SILENT_RUN;
  ring_full   : boolean;
  last_valid  : boolean;
  last_tag    : tag_t;
  last_chan   : chan_t;

  -- checker
  was_waiting : array [chan_t] of boolean;
  passed      : array [chan_t] of boolean;  -- in step, passed while silent
  pass_tag    : array [chan_t] of tag_t;    -- its next record is newer
  premise_met : boolean;


-- Tag compares

-- Signed difference of the low bits, as the hardware forms it. Tags are held
-- relative to the oldest live tag, which changes no difference modulo
-- 2^bits, so every position of the wrap is covered.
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

function truly_before(a : chan_t; b : chan_t) : boolean;
begin
  return queue[a][0].tag < queue[b][0].tag
         | (queue[a][0].tag = queue[b][0].tag & a < b);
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

function in_step(c : chan_t) : boolean;
begin
  return member[c] & !joining[c];
end;

function silent(c : chan_t) : boolean;
begin
  return member[c] & queue_count[c] = 0 & empty_before[c] = SILENT_RUN;
end;

function idle(c : chan_t) : boolean;
begin
  return !out_valid[c] & queue_count[c] = 0;
end;

-- Tags of one channel rise. With nothing of the channel in flight, only a
-- channel in step has a past tag that matters, the last merged one.
function newer_than_channel(c : chan_t; t : tag_t) : boolean;
begin
  if out_valid[c] then
    return t > out_rec[c].tag;
  elsif queue_count[c] > 0 then
    return t > queue[c][queue_count[c] - 1].tag;
  elsif passed[c] then
    return t > pass_tag[c];
  elsif in_step(c) & last_valid then
    return t > last_tag;
  endif;
  return true;
end;


-- Offers

-- A record that the partition loads while its queue is empty reached the
-- pins too late to be older than a tail record, or than a queued record in
-- a quiet cycle. The message model checks that from the times, and here it
-- is taken as given.
function after_tail(t : tag_t; marking : boolean) : boolean;
begin
  return forall c : chan_t do
           forall i : 0..QUEUE_DEPTH-1 do
             (i < queue_count[c] & (marking | queue[c][i].tail))
             -> t > queue[c][i].tag
           endforall
         endforall;
end;

function offer_of(choice : 0..CHOICES-1; c : chan_t) : offer_t;
var
  rest : 0..CHOICES-1;
begin
  rest := choice;
  for i : chan_t do
    if i < c then
      rest := rest / OFFERS;
    endif;
  endfor;
  return rest % OFFERS;
end;

-- An offer is taken only when the output register loads, and carries a
-- newer tag.
function offer_allowed(c : chan_t; offer : offer_t; marking : boolean) : boolean;
begin
  if offer = 0 then
    return true;
  endif;
  if out_valid[c] & !ready[c] then
    return false;
  endif;
  if queue_count[c] = 0 & !after_tail(offer - 1, marking) then
    return false;
  endif;
  return newer_than_channel(c, offer - 1);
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


-- Silent channels passed by a pop

-- The Tail argument makes a silent channel's next record newer than a tail
-- record that passes it, and that covers a record already in its output
-- register, which reached the pins after the channel's queue was empty. A
-- run in which it is not is outside the premise and is not followed. A
-- non-tail head that passes has no such bound, and the channel's next record
-- is only newer than its own last.
procedure pass(pick : chan_t; tail : boolean);
begin
  for c : chan_t do
    if c != pick & in_step(c) & silent(c) then
      if tail then
        if out_valid[c] & out_rec[c].tag <= queue[pick][0].tag then
          premise_met := false;
        endif;
        pass_tag[c] := queue[pick][0].tag;
      elsif !passed[c] & last_valid then
        pass_tag[c] := last_tag;
      endif;
      passed[c] := true;
    endif;
  endfor;
end;


-- Relative tags

procedure normalize();
var
  low : 0..WINDOW;
begin
  low := WINDOW;
  for c : chan_t do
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
  for c : chan_t do
    if passed[c] & pass_tag[c] < low then
      low := pass_tag[c];
    endif;
  endfor;
  if low = WINDOW | low = 0 then
    return;
  endif;

  for c : chan_t do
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
  for c : chan_t do
    if passed[c] then
      pass_tag[c] := pass_tag[c] - low;
    endif;
  endfor;
end;


-- Reset

startstate "core reset"
begin
  for c : chan_t do
    out_valid[c] := false;
    undefine out_rec[c];
    rekey_seen[c] := true;
    member[c] := false;
    joining[c] := true;
    ready[c] := false;
    undefine queue[c];
    queue_count[c] := 0;
    empty_before[c] := 0;
    was_waiting[c] := false;
    passed[c] := false;
    undefine pass_tag[c];
  endfor;
  premise_met := true;
  ring_full := false;
  last_valid := false;
  undefine last_tag;
  undefine last_chan;
end;


-- One core cycle

-- choice holds one offer a channel in base OFFERS. Offer 0 is no record,
-- offer 1 + tag is a record, a key exactly when the partition sees
-- cfg_rekey. event 0 changes nothing, event
-- c + 1 turns channel c in or out of the merge (lock or CHAN_EN), event
-- NCHAN + 1 fills or frees the ring, and event NCHAN + 2 is a quiet cycle,
-- at least a quiet time after the last frame at a FIFO or backlog. The
-- model has no quiet time and lets that happen in any cycle.
ruleset choice : 0..CHOICES-1; event : 0..EVENTS-1 do
rule "core cycle"
  forall c : chan_t do
    offer_allowed(c, offer_of(choice, c), event = NCHAN + 2)
  endforall
  & (event != NCHAN + 2 | TAIL_RECORDS)
==>
var
  offer      : array [chan_t] of offer_t;
  taking     : array [chan_t] of boolean;
  waited     : array [chan_t] of boolean;
  head       : array [chan_t] of boolean;
  transfer   : array [chan_t] of boolean;
  popped     : array [chan_t] of boolean;
  before     : array [chan_t] of 0..QUEUE_DEPTH;
  discarded  : boolean;
  all_heads  : boolean;
  any_waited : boolean;
  any_silent : boolean;
  pick       : chan_t;
begin
  for c : chan_t do
    offer[c] := offer_of(choice, c);
    transfer[c] := out_valid[c] & ready[c];
  endfor;

  for c : chan_t do
    taking[c] := member[c];
    head[c] := queue_count[c] > 0;
    before[c] := queue_count[c];
    popped[c] := false;
    waited[c] := taking[c] & !silent(c);
    if !taking[c] then
      joining[c] := true;
      passed[c] := false;
      undefine pass_tag[c];
    endif;
  endfor;

  -- Every queued record becomes a tail record in a quiet cycle
  if event = NCHAN + 2 then
    for c : chan_t do
      for i : 0..QUEUE_DEPTH-1 do
        if i < queue_count[c] then
          queue[c][i].tail := true;
        endif;
      endfor;
    endfor;
  endif;

  -- A record waiting a cycle ago has reached the queue
  for c : chan_t do
    if was_waiting[c] then
      assert head[c] "queue starved with a record waiting";
    endif;
  endfor;

  -- Channels out of the merge
  for c : chan_t do
    if !taking[c] & head[c] then
      pop_head(c);
      popped[c] := true;
    endif;
  endfor;

  -- Join discards
  discarded := false;
  for c : chan_t do
    if taking[c] & joining[c] & head[c] then
      if !queue[c][0].key | not_after_last(queue[c][0].tag, c) then
        pop_head(c);
        popped[c] := true;
        discarded := true;
      endif;
    endif;
  endfor;

  -- Pick on the low tag bits and pop in the same cycle. A silent channel is
  -- not waited for, but then the merge pops only in a quiet cycle or a tail
  -- record.
  all_heads := true;
  any_waited := false;
  any_silent := false;
  for c : chan_t do
    if waited[c] then
      any_waited := true;
      all_heads := all_heads & head[c];
    elsif taking[c] then
      any_silent := true;
    endif;
  endfor;
  undefine pick;
  if !discarded & !ring_full & any_waited & all_heads then
    for c : chan_t do
      if waited[c] then
        if isundefined(pick) then
          pick := c;
        elsif pick_before(c, pick) then
          pick := c;
        endif;
      endif;
    endfor;
    for c : chan_t do
      if waited[c] & c != pick then
        assert truly_before(pick, c) "pick differs from the tag order";
      endif;
    endfor;
  endif;
  if !isundefined(pick)
     & (!any_silent | event = NCHAN + 2 | queue[pick][0].tail | PAST_SILENT) then
    pass(pick, queue[pick][0].tail);
    if last_valid then
      assert queue[pick][0].tag > last_tag
             | (queue[pick][0].tag = last_tag & pick > last_chan)
             "merged out of order";
    endif;
    if joining[pick] then
      assert queue[pick][0].key "join merged a delta";
      joining[pick] := false;
    endif;
    passed[pick] := false;
    undefine pass_tag[pick];
    last_valid := true;
    last_tag := queue[pick][0].tag;
    last_chan := pick;
    pop_head(pick);
    popped[pick] := true;
  endif;

  -- Record moves on rec_valid and rec_ready, and the output register reloads
  for c : chan_t do
    was_waiting[c] := out_valid[c];
    if transfer[c] then
      assert before[c] < QUEUE_DEPTH "ready let the queue overflow";
      queue[c][queue_count[c]] := out_rec[c];
      queue_count[c] := queue_count[c] + 1;
      out_valid[c] := false;
      undefine out_rec[c];
    endif;
    if offer[c] > 0 then
      out_rec[c].key := rekey_seen[c];
      out_rec[c].tail := false;
      out_rec[c].tag := offer[c] - 1;
      out_valid[c] := true;
      if passed[c] & out_rec[c].tag <= pass_tag[c] then
        premise_met := false;
      endif;
    endif;
  endfor;

  -- Registered ready counts this cycle's pop
  for c : chan_t do
    ready[c] := queue_count[c] < QUEUE_DEPTH;
    if transfer[c] & popped[c] then
      assert ready[c] "queue pushed and popped in one cycle went not ready";
    endif;
    rekey_seen[c] := joining[c];
    if head[c] then
      empty_before[c] := 0;
    elsif empty_before[c] < SILENT_RUN then
      empty_before[c] := empty_before[c] + 1;
    endif;
  endfor;

  -- Lock, enable and ring changes seen from the next cycle
  if event > 0 & event <= NCHAN then
    member[event - 1] := !member[event - 1];
  elsif event = NCHAN + 1 then
    ring_full := !ring_full;
  endif;

  normalize();
end;
endruleset;


-- Properties

assume "a silent channel's record is newer than a tail record that passes it"
  premise_met;

invariant "ready counts the queue"
  forall c : chan_t do
    ready[c] -> queue_count[c] < QUEUE_DEPTH
  endforall;

invariant "an idle channel in step was merged last"
  forall c : chan_t do
    (in_step(c) & idle(c) & !passed[c]) -> (last_valid & last_chan = c)
  endforall;

liveness "every queue can drain"
  forall c : chan_t do idle(c) endforall;
