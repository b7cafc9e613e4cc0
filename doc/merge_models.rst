Merge protocol models
=====================

The merge is where the four record streams become one, so its rules are
model-checked before its RTL is trusted. Murphi models in ``murphi/`` cover
it, and ``make model`` checks them with rumur. The message model follows the
records, ready, rekey, join, leave and the Tail rule between the channels
and the top, with time in core cycles, so that it can check the Tail rule's
argument about arrival times. The pipeline model follows the partition
output register, the two-entry channel queue and the one-cycle pick and pop,
cycle by cycle, and a third model brings it to the pick of speed grade 2.
All are written from the *Mogote-TAG specification* (Merge, with Start,
Join, Stall, Tail and Sizes) and from the decisions listed below.

Tags in the models
------------------

The models keep every tag relative to the oldest live tag, that is the
oldest one held in a partition, an output register, a queue or the last
merged pair, and shift all of them down after each step. Live tags then lie
in 0 to ``WINDOW - 1``. The pick and the join compare take the signed
difference of the low bits, as the hardware does. A difference modulo 2^n
does not change when every tag moves by the same amount, so this covers
every position of the tag wrap without an absolute tag in the state. The
checker itself compares the relative tags as plain integers, which is the
true order.

The 48-bit tag becomes a 4-bit tag (``FULL_BITS``) and the 13-bit pick
becomes 3 bits (``PICK_BITS``). A signed difference of n bits orders two tags
correctly while they are at most 2^(n-1) - 1 apart, so 3 pick bits are exact
to a distance of 3, as 13 bits are to 4,095. The pipeline models use a
window of 4, which reaches that distance and no further. The 4-bit full
compare is exact to 7 and never limits the models.

The message model runs at a window of 2 with every event, and at a window of
3 with locks and ``CHAN_EN`` fixed. A window of 2 still
holds a record behind, equal to or after the last merged pair, and two
channels with the same tag, which is what the join and the Tail rule turn
on. A window of 3 lets one link hold three records, which one of the wrong
variants below needs. The pick at its exact distance is left to the pipeline
models.

A tag window is also the stand-in for the specification's rule that channels
stay within 2,048 cycles of each other. A channel's own tags rise. When
nothing of a channel is in flight and the channel is not in step, the models
let its next tag take any value in the window that the skew allows (below).
This covers a link that relocks behind the others.

Model of the channel messages
-----------------------------

``merge_messages.m`` has two channels, and three in one of its runs. Each
link can lock and lose lock, and in each core cycle it can deliver one frame
with a rising tag at its pins. The partition holds the frames that have
reached the pins and not yet its queue, each with its age in cycles since
the pins, and pushes the oldest into the queue as a key or a delta record
(the partition latency). It holds one record below the mark and reaches the
mark with the second, where it reports ``sts_backlog`` and its link stops,
as XOFF requires. A record is a key when the partition saw ``cfg_rekey`` the
cycle before, or by free choice (key interval, every word changed). At the
top there are ``CHAN_EN``, the two-entry queue with its registered ready, the
Start, Join, Stall and Tail rules, the pick, a ring full bit, the last merged
pair and ``ORDER_FAULT``.

One rule is one core cycle, and it also takes every link's frame for that
cycle. Between two core cycles at most one other event happens: a lock
change, a ``CHAN_EN`` write, the ring filling or freeing, every link pausing
or resuming, or traffic settling. Traffic settles in one of two ways. Either
the links go on delivering frames, or they stop for good. In both, locks,
``CHAN_EN`` and the ring keep their values from then on (the ring free),
which gives the progress properties a fixed world to finish in. The choice
is made once, so a run in which the links go on can never turn into one in
which they stop. A link can also stop and resume at any time without an
event, simply by delivering nothing for a while.

Time in the message model
-------------------------

The Tail argument compares times, so the model keeps them, scaled down so
that the state count stays within the time limit. Every figure is in core
cycles.

===============  =====  ===========================  ==========================
Constant         Model  Block                        Use
===============  =====  ===========================  ==========================
``STALL_LIMIT``  3      4,096 or more                stall and start timers,
                                                     and the arrival skew
``LATENCY``      1      32                           pins to queue with room
``RESTART``      1      16                           a partition restarting
                                                     after its queue was full
``SILENT_RUN``   1      16                           empty cycles before now
``MARGIN``       3      64
``QUIET_TIME``   6      ``STALL_LIMIT`` + 64         ``STALL_LIMIT + MARGIN``
===============  =====  ===========================  ==========================

The model takes the quiet time as ``STALL_LIMIT`` plus the margin, which is
the specification's figure whenever ``STALL_LIMIT`` is 4,096 or more. A
smaller ``STALL_LIMIT`` only lengthens the quiet time against the skew, so
this is the tight case.

The premises are built into the environment as follows.

Arrival skew
  The same tag's frames reach two links' pins less than ``STALL_LIMIT``
  cycles apart, and each link's tags rise. So a frame at the pins has a tag
  above every tag that reached any link's pins ``STALL_LIMIT`` or more cycles
  before it. The model keeps, for each link, the tags of its last
  ``STALL_LIMIT - 1`` cycles and a floor, the highest tag that reached any
  pins before that, and a link can only deliver a tag above the floor. A
  frame that reaches the pins of a link that is not locked is not delivered
  and sets no floor.
Partition latency
  The partition may keep its oldest record until the record is
  ``LATENCY + RESTART`` cycles past its pins and the queue has had room
  (``rec_ready`` high) in ``RESTART + 1`` cycles in a row, this one included.
  Then it must push it, so the records behind a full queue follow one a
  cycle. This is looser than the specification, which gives the latency
  alone while the queue has room. It lets the silent channel's next record
  reach the pins as early as the Tail argument allows, 16 + 32 cycles
  before the pass, and no earlier.

With these, a tail record that passes a silent channel in cycle k reached
its queue at cycle k - Q or before, and its pins a cycle earlier still (the
model's least latency is one cycle). The silent channel's queue was empty,
and so had room, in each cycle from k - ``SILENT_RUN`` - 1, so its next
record reached the pins at k - ``LATENCY`` - ``RESTART`` or later. The two
frames are then at least Q + 1 - ``LATENCY`` - ``RESTART`` cycles apart at
the pins, and the skew makes the silent channel's tag the later one when
that is ``STALL_LIMIT`` or more, that is when ``MARGIN`` is at least
``LATENCY + RESTART - 1``. The specification asks for more, a margin above
the silent run and the latency (64 against 16 + 32), and the model keeps the
same relation (3 against 1 + 1). An exploratory run at a margin of 1, on an
earlier revision of the model with the same rules, passed (439,178 states),
and ``merge_messages_no_margin`` at a margin of 0 breaks the order, so the
model's relation is exact to the cycle.

What the scaling leaves out: the quiet time is 6 cycles rather than 4,160,
so the number of events that fit in one quiet period is small, and the links
deliver at most one frame a core cycle, below the block's line rate at 1.0
frame/ns over four links. The partition's frame FIFO, compressor, output and
skid registers are one ordered store of two records. With one record below
the mark instead of 12, a quiet period merges every record that a channel
holds at a window of 2, and two quiet periods do at a window of 3.

The model steps every frame's age and the counts once a cycle, so the
counts need no length of their own. It also raises the last merged tag to
the floor when no record in the block is at or below the floor, since every
frame to come is above it and no compare changes. Without that the window
would have to hold the gap between them.

==========================  ========  ==========================================
Setting                     Value     Stands for
==========================  ========  ==========================================
``NCHAN``                   2, 3      four channels
``WINDOW``                  2, 3      2,048 cycles of tag distance
``PICK_BITS``               3         13 pick bits
``FULL_BITS``               4         48 tag bits
``PART_DEPTH``              2         12 records below the mark, and the mark
``QUEUE_DEPTH``             2         2
==========================  ========  ==========================================

The Tail rule in the message model
----------------------------------

The quiet count holds the cycles since the last active cycle, one in which
a record reached a queue or a taking-part channel reported backlog. In each
cycle after the start in which it is at ``QUIET_TIME`` or more, every record
in a queue at the start of the cycle becomes a tail record and stays one
until it leaves its queue. A record pushed in that cycle does not. A
taking-part channel is silent when its queue is empty at the start of the
cycle and was empty in the ``SILENT_RUN`` cycles before. The pick takes the
lowest head of the taking-part channels that are not silent, and each of
them must have a head. It pops that head when no channel is silent or when
the head is a tail record, and otherwise the merge waits. A silent channel
stays in step.

The ghost ``passed`` marks a channel in step that was silent when a record
of another channel was merged, until its own next record is merged, because
such a channel no longer owns the last merged pair while it is idle.

Each former case against the previous rule is a run with a scenario, which
narrows the cycles in which the links may resume after a quiet stretch, and
a twin run with a fault that the scenario must reach. Traffic that goes on
keeps the quiet count at 2 or below and is not narrowed.

``merge_messages_resume_at_limit``
  After a quiet stretch the links may resume only in the last three cycles
  of the quiet time, so that their first records reach the queues around the
  cycle in which it runs out, with locks and ``CHAN_EN`` fixed and the ring
  free. A record
  pushed in the cycle in which the quiet time runs out joins the tail in its
  queue while the other channel is silent. It is not a tail record, so it
  waits for the silent channel, whose record comes next and is merged first.
  With a record pushed in that cycle taken for a tail record,
  ``merge_messages_resume_at_limit_same_cycle`` breaks the order.
``merge_messages_tail_behind_full_ring``
  After a quiet stretch the links may resume only while the ring is full and
  a tail record is queued. The tail record passes the silent channel when the
  ring frees, which keeps the order because its pins lie more than a quiet
  time back. The records pushed behind it are not tail records and wait. With
  a head that is not a tail record popped past a silent channel,
  ``merge_messages_tail_behind_full_ring_past_silent`` breaks the order.
``merge_messages_three``
  Three channels, with locks and ``CHAN_EN`` fixed and the ring free. One
  channel is silent, and another lags by more than the silent run and less
  than ``STALL_LIMIT`` until it falls silent too. The head that waits for
  them is not a tail record, so it waits for both, and the lagging channel's
  record is merged ahead of it. ``merge_messages_three_past_silent`` breaks
  the order with the same fault as above.

Rumur reports, for each ``cover`` property, whether the search reached it,
and a run in which one is never reached fails. The message model has four:

* a record pushed as the quiet time runs out joins a tail record in its
  queue while a channel is silent,
* a record pushed behind a tail record while the ring is full,
* a silent channel's record merged ahead of a head that waited for it,
* a lagging channel's record merged ahead of a head held by two silent
  channels (three channels only).

=============================  =================================================
Property                       Checked as
=============================  =================================================
Order                          every merged (tag, channel) is strictly after the
                               last one in true order, and ``ORDER_FAULT`` is
                               never set
No duplication                 follows from the strict order
No loss                        the partition drops frames only while its
                               channel is out of the merge, a queued record is
                               discarded only by the join or while its channel
                               is out of the merge, a silent channel stays in
                               step, and a channel in step with nothing in
                               flight owns the last merged pair unless it was
                               passed while silent
Common pause                   a pause of every link that begins while no
                               channel reports backlog removes no channel
Rekey                          a joining channel is merged only with a key
                               record, and that merge ends the join and drops
                               ``cfg_rekey``
Ready                          no record reaches a full queue, and ready is
                               high only with room
Progress                       from every state after traffic settles with the
                               links going on, every partition and queue can
                               drain with every taking-part channel in step
                               (liveness), and no state is stuck
Tail                           from every state after the links stop for good,
                               every partition and queue can drain (liveness),
                               and every run drains them within ``DRAIN_BOUND``
                               cycles of the stop (invariant)
=============================  =================================================

Rumur checks a liveness property as reachability. From every state that it
reaches there must be a path to a state that meets the property. This is not
the same as every path getting there, so the Tail property has a bounded
twin. A ghost counts the cycles from the stop while the block is not empty,
and the invariant fails when it reaches ``DRAIN_BOUND``. That holds on every
path, with the ring free once the links stop. The bound is 9 cycles at a
window of 2, where ``merge_messages_drain_bound`` shows that 8 is short, 16
at a window of 3 and 12 with three channels. An exploratory run with a cover
property for each count showed 15 and 11 cycles reached at those two sizes,
so those bounds are exact as well. Scaled, that is the
specification's rule of one quiet period for every two records that a
channel holds, plus a few cycles: 2 x 6 + 3 for three records of a channel.

The message model stands still once the links have stopped and the block is
empty, which rumur's default reports as a deadlock (every rule leaves the
state as it is). Its runs therefore check only for states with no rule left,
and the progress properties cover the rest.

The faults below are each put into a copy of the message model by one
constant, and the checker finds each of them.

==================  ==============================================  ==========================
Run                 Fault                                           Found as
==================  ==============================================  ==========================
tail_same_cycle     a record pushed as the quiet time runs out is   merged out of order
                    a tail record
no_silent_run       a channel is silent as soon as its queue is     merged out of order
                    empty (window 3, fixed links)
no_margin           quiet time ``STALL_LIMIT`` without the margin   merged out of order
past_silent         a head that is not a tail record is popped      merged out of order
                    past a silent channel
no_tail_rule        the merge waits for every channel, with the     Tail liveness violated
                    drain bound left out
drain_bound         ``DRAIN_BOUND`` of 8                            drain bound fails
==================  ==============================================  ==========================

Each run is named ``merge_messages_`` and the name in the table. The fault
without the silent run needs a channel whose queue has just emptied while
its partition still holds a record behind a two-record backlog, that is
three records of one link, so it runs at a window of 3. At a window of 2 it
passed in an exploratory run (491,356 states).

Model of the pick, pop and refill
---------------------------------

``merge_pipeline.m`` steps once per core cycle and holds, for each channel,
the partition output register, the two queue entries, the registered
``rec_ready`` and the ``cfg_rekey`` that the partition sees. In a cycle the
record moves when ``rec_valid`` and ``rec_ready`` are both high, the output
register reloads in the same cycle (it loads on ``rec_ready``), the merge
pops at most one head, and ready for the next cycle is set from the count
after this cycle's push and pop. A record that reaches an empty queue is head
from the next cycle, with no bypass into the pick. The stalls are the ones
the specification states: no pop until every taking-part channel that is not
silent has a head, none past a silent channel unless the head is a tail
record, none while the ring is full, and none in a cycle with a join
discard. The partition offers a record, with any newer tag, in any cycle,
and its record is a key exactly when it sees ``cfg_rekey``. A channel can
enter or leave the merge (lock or ``CHAN_EN``) and the ring can fill or free
in any cycle.

The model has the message model's silent channels and tail records without
the time. Any cycle may be one at least a quiet time after the last active
cycle, in which every queued record becomes a tail record. The time argument
is checked in the message model and taken here as a premise. A record that
the partition loads while its queue is empty has a tag above every tail
record, and so does a silent channel's next record after a tail record
passed it. A run that breaks the premise is dropped with an ``assume``
property. A channel passed by a head that is not a tail record, which only
a fault allows, keeps only its own rising tags.

The model runs at two sizes. The two-channel size has 3 pick bits and a
window of 4, which reaches the exact distance of the pick. The three-channel
size has 2 pick bits, a 3-bit full compare and a window of 2, so that three
heads can be picked and two joining channels can discard in one cycle within
five minutes. Each size is run once more with a window one wider than the
pick is exact for, and that run passes only if the checker finds a wrong
pick. This shows the bound from both sides.

Tail records are checked at two channels and a window of 3, in
``merge_pipeline_tail``. With them, the two-channel model at a window of 4
ran past the time limit in an exploratory run, so the runs at a window of 4
and at three channels have no tail records. A silent channel then holds
every pop as a channel without a head does, the silent run changes nothing,
and it is set to 0 in those runs to keep the state count down.

=============================  =================================================
Property                       Checked as
=============================  =================================================
Ready                          no record reaches a full queue, ready is high
                               only with room, and a queue that is pushed and
                               popped in one cycle stays ready
One record per cycle           a record held in the output register at the
                               start of a cycle is in the queue by the start of
                               the next, so a channel fed every cycle and popped
                               every cycle never starves the merge
Pick                           the head picked on the low bits is the lowest
                               (tag, channel) in true order among the channels
                               that are not silent
Order, loss, duplication       as in the message model, for the merged stream
                               and the discards
Progress                       every queue can drain (liveness), and no state
                               is a deadlock
=============================  =================================================

``merge_pipeline_past_silent`` pops a head that is not a tail record past a
silent channel and must break the order.

Running the models
------------------

``make model`` copies each model into ``build/model``, sets the constants
for the other sizes, scenarios and faults with sed (and checks that each one
took), generates the checker with ``rumur --threads 2 --pack-state off``,
compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it under a five-minute
limit. A run fails on any error, on a cover property never reached, on a
time-out, or on a log without rumur's summary. A run with an expected
finding passes only when the checker stops on that finding. The cover
properties were seen to fail a run: in a first form of
``merge_messages_no_tail_rule`` two of them were never reached, and the
run stopped with two errors before its liveness check. Those two now hold
trivially when the Tail rule is left out.

The figures below come from one ``make model MODEL_DIR=build/model14
MODEL_THREADS=2`` on the project machine, with two threads a run and one run
at a time. It ran all 29 runs in 26 minutes and ended with make's exit
status 0. The machine was shared with other work at a load average of
about 14 in its second half, so the times vary more than the state counts,
and ``merge_pipeline_grade2_three`` took 254 s of its 300 s (179 s in an
earlier run on a quieter machine). Much of the time of the runs that pass goes to the
liveness proof, which rumur makes in one thread after the search, and the
runs that stop at an error change their state counts from run to run with
the thread timing.

================================================  ========  ======  ======================
Run                                               States    Time    Result
================================================  ========  ======  ======================
merge_messages                                    621,403   53 s    no error
merge_messages_window3                            663,545   147 s   no error
merge_messages_three                              255,084   110 s   no error
merge_pipeline                                    183,432   91 s    no error
merge_pipeline_tail                               128,712   43 s    no error
merge_pipeline_three                              205,540   167 s   no error
merge_pipeline_bound                              18,230    1 s     wrong pick found
merge_pipeline_three_bound                        46,414    5 s     wrong pick found
merge_messages_resume_at_limit                    10,203    2 s     no error
merge_messages_resume_at_limit_same_cycle         14,355    1 s     merged out of order
merge_messages_tail_behind_full_ring              31,645    6 s     no error
merge_messages_tail_behind_full_ring_past_silent  11,184    1 s     merged out of order
merge_messages_three_past_silent                  78,866    35 s    merged out of order
merge_messages_tail_same_cycle                    393,196   31 s    merged out of order
merge_messages_no_silent_run                      269,066   36 s    merged out of order
merge_messages_no_margin                          104,565   7 s     merged out of order
merge_messages_past_silent                        62,735    4 s     merged out of order
merge_messages_no_tail_rule                       243,418   36 s    Tail liveness violated
merge_messages_drain_bound                        358,185   27 s    drain bound fails
merge_pipeline_past_silent                        41,303    4 s     merged out of order
merge_pipeline_grade2                             241,985   176 s   no error
merge_pipeline_grade2_tail                        143,426   80 s    no error
merge_pipeline_grade2_three                       214,687   254 s   no error
merge_pipeline_grade2_bound                       58,900    5 s     wrong pick found
merge_pipeline_grade2_three_bound                 121,360   24 s    wrong pick found
merge_pipeline_grade2_stale                       10,945    1 s     wrong pick found
merge_pipeline_grade2_no_stall                    9,645     1 s     wrong pick found
merge_pipeline_grade2_stale_after_pop             77,002    7 s     wrong pick found
merge_pipeline_grade2_past_silent                 71,482    10 s    merged out of order
================================================  ========  ======  ======================

As a check of the checks, four faults were put into copies of the pipeline
model, one at a time, before the Tail rule, and each was caught: ready that
ignores the pop (a queue pushed and popped in one cycle goes not ready),
ready that ignores the push (ready without room), ties that go to the higher
channel (wrong pick), and a join that keeps delta records (join merged a
delta).

Decisions
---------

These rules were needed to write the models. The specification has since
taken up several of them. Decisions 5 and 9 now give its Start and Stall
rules, which the models follow, and decision 13 is how the models read its
Tail rule.

#. The merge's copy of ``CHAN_EN`` and the partition's ``cfg_enable`` change
   in the same core cycle. Otherwise the partition can discard a frame as
   disabled after the merge has taken the channel back in step, and the frame
   is missing from the ring with no discard counted.
#. The join discards a head whose (tag, channel) is not after the last merged
   pair, which includes a head equal to it. Such a head can only be a repeat,
   and merging it would duplicate a record and set ``ORDER_FAULT``.
#. ``cfg_rekey`` is high whenever a channel is not in step (joining, left by
   stall, disabled or unlocked), and drops after the first key record that is
   not behind is merged. The partition acts on it from the next cycle, and a
   record already made keeps its type.
#. After core reset every channel starts out of step, so each one joins with
   a key record.
#. Start is decided once every enabled channel is locked and at least one is,
   or once the start count has run ``STALL_LIMIT`` cycles while some enabled
   channel was locked. The count restarts in each cycle in which no enabled
   channel is locked, so it does not run on after the only locked channel
   loses lock. Before the start the merge neither pops nor makes join
   discards, the stall timers do not run and no record becomes a tail
   record. Records of
   channels that do not take part are discarded from reset on.
#. A channel that does not take part loses one queued record per cycle, the
   head, whatever the merge does. Its ``rec_ready`` follows the queue as
   usual, so its records are taken and discarded.
#. Several joining channels can discard in the same cycle. No record is
   merged in a cycle with a join discard, which also follows from the rule
   that every taking-part channel needs a head.
#. While the ring is full only merge pops stop. Discards go on.
#. The stall timer runs only after the start. It counts the cycles in which
   its channel has no head while another taking-part channel has a head and
   reports ``sts_backlog``, also while the ring is full. In other cycles it
   holds its count, and it restarts from zero when the channel has a head or
   stops taking part.
#. A common pause removes no channel only if no taking-part channel reports
   ``sts_backlog`` when it begins. This holds while the arrival skew is
   within the line-rate figure. With a larger skew the leading channels sit
   at the mark, and a common pause longer than ``STALL_LIMIT`` removes the
   lagging channel, which joins again when its records return and loses the
   ones that are then behind.
#. A channel that left by stall has an empty queue, and the first record to
   reach it makes the channel join, with ``cfg_rekey`` already high.
#. ``ORDER_FAULT`` is set when a merged pair is not strictly after the one
   before, so a repeat sets it too.
#. Silence and tail records are judged from the queues at the start of the
   cycle, as in the RTL. A record in its queue at the start of a cycle at
   least a quiet time after the last active cycle is a tail record from that
   cycle until it leaves its queue, even when the links resume before it is
   merged. A tail record can be popped in the cycle in which it becomes one.
   The quiet count starts again after each active cycle, and it does not
   count before the start.

Start and Stall against the specification
-----------------------------------------

The model was read against the Start and Stall text sentence by sentence
after the two changes above. Three differences remain. In the first two the
RTL does as the model does.

* The specification lets the merge pop once every enabled channel is
  locked, which holds at once when no channel is enabled. The model and the
  RTL also need some enabled channel to be locked. The text should say so.
* The specification says that the merge does not pop before the start. The
  model and the RTL make no merge pops and no join discards then, but they do
  discard the records of channels that do not take part from reset on
  (decision 5). The text should say which pops it means.
* ``STALL_LIMIT`` is 3 in the message model and is not a register, so the
  rule that a limit of 0 acts as 1 is not checked.

Testbench cases
---------------

Each counterexample that the checker found while the models were written is
listed here as a case for the testbench, with its trace in short.

CHAN_EN seen at different cycles
  In an earlier form of the message model, in which the partition sampled
  ``cfg_enable`` on its own schedule, channel 0 holds frames 0 and 1.
  ``CHAN_EN`` is set, cleared and set again, and the partition sees the low
  phase that the merge misses. The merge takes the key record of frame 0 and
  puts the channel in step, then the partition drops frame 1 as disabled. The
  same fault shows, with the partition one cycle late, as a frame dropped in
  the cycle in which ``CHAN_EN`` is set. Case: stream on one channel, write
  ``CHAN_EN`` low and high again in consecutive register writes, and check
  that every frame after the channel's first merged key record is in the ring
  or counted in DISCARDS. Led to decision 1.

Repeated tag after relock
  Channel 0 merges its key record with tag 0, loses lock and locks again, and
  its link repeats tag 0. With a strict "behind" test the key record (0,
  channel 0) is not behind the last merged pair, is merged a second time and
  the order check fails. Case: after a relock, send a first frame with the tag
  of the channel's last merged frame, and expect it discarded and counted, no
  duplicate in the ring and ``ORDER_FAULT`` clear. Led to decision 2.

Common pause over a backlog
  Channel 0 is locked and enabled, with a record at its queue head and its
  FIFO at the mark. Channel 1 is then enabled and has no record yet. Its stall
  timer runs, every link pauses, and channel 1 leaves by stall during the
  common pause. Case: run channel 1 behind the others by more than the
  line-rate skew, so that the others report backlog, pause all links for
  longer than ``STALL_LIMIT`` (set low, for example 64), and check that
  channel 1 is counted in STALLS, joins again when its link resumes, and that
  every record of the others is merged in order. Led to decision 10.

cfg_rekey after a lock loss
  A channel in step loses lock. Until the next core cycle it does not take
  part while ``cfg_rekey`` is still low (a first form of the rekey property,
  checked between events, failed on this). Case: assert that ``cfg_rekey[n]``
  is high from the cycle after ``sts_locked[n]`` falls, ``CHAN_EN[n]`` clears
  or the channel leaves by stall, until the cycle after its first key record
  that is not behind is merged. Led to decision 3.

Records queued at a lock loss
  A channel in step has a record queued and loses lock. The record is
  discarded in the first cycle in which the channel does not take part (a
  first form of the model flagged this as a discard in step). Case: lose lock
  on a channel with both queue entries full, and check that both records are
  counted in DISCARDS and none of them is merged after ``sts_locked`` falls.

Cases against the previous Tail rule
------------------------------------

The previous rule made channels quiet when a count ran out, and the message
model found three ways in which it broke the order. Each now passes with its
scenario, and the twin run with a fault shows that the scenario reaches the
case.

Links resume as the count runs out
  Channel 1's tail record (0, 1) waits for channel 0, and both links resume
  with tag 1, channel 1's record reaching its queue in the cycle in which
  the quiet time runs out. Now (0, 1) is a tail record and passes the silent
  channel 0, but (1, 1) is not and waits, so channel 0's (1, 0) is merged
  first. Run ``merge_messages_resume_at_limit``. Case: stop every link after
  frames of the same tag, with one channel's last record waiting for
  another's, and resume them with frames of the same tag at each offset from
  20 core cycles before to 20 after the quiet time, checking
  ``ORDER_FAULT`` and the order in the ring.
Links resume while a tail record is still queued
  The same tail record waits behind a full ring while the links resume. It
  stays a tail record and passes channel 0 when the ring frees, and (1, 1)
  behind it waits for channel 0. Run
  ``merge_messages_tail_behind_full_ring``. Case: fill the ring, stop every
  link after frames of the same tag with one channel's last record queued,
  wait past the quiet time, resume every link with frames of the same tag,
  free the ring, and check ``ORDER_FAULT`` and the order in the ring.
A second quiet channel after 256 cycles
  With channel 0 quiet, channel 2's link lagged channel 1's by 300 cycles and
  went quiet after 256, so channel 1's record passed channel 2's older ones.
  Now only a tail record passes a silent channel, and channel 1's record is
  not one, so it waits for channel 2. Run ``merge_messages_three``. Case:
  with link 0 stopped, run links 1 and 2 with link 2 lagging by 300 cycles
  and ``STALL_LIMIT`` at its reset value, and check ``ORDER_FAULT`` and the
  order in the ring.

What the models leave out
-------------------------

The message model has two channels in most runs. Its three-channel run
holds locks, ``CHAN_EN`` and the ring and leaves out the progress
properties, so three-way joins and stalls with lock changes are checked only
in the pipeline model, which has no Start, stall timer, time or backlog. Key
records forced by the FIFO flag after lock, a dropped frame or a reset are
not modelled, because the free choice of key or delta and ``cfg_rekey``
cover them. Bad frames, CRC, the lock state machine, the frame FIFO's reset
handshake, an overflow by a PCS that ignores XOFF, core reset in mid-traffic
and the link resets are left out. The ring is a full bit, and the packer,
checkpoints, trigger and drain are not modelled. ``cfg_rekey`` reaches the
compressor after one cycle and ``sts_locked`` reaches the merge at once. In
the pipeline model a channel's record type is set by ``cfg_rekey`` alone, and
the order check of merged records a cycle later is folded into the merge
itself.

The times are scaled, so the Tail argument is checked for the relation
between its figures, not for 4,096, 16, 32 and 64 cycles themselves, and the
drain bound is checked for two quiet periods, not the six that 12 records
below the mark take. The partition's latency is a bound, not the FIFO
crossing, the compressor's four stages and the registers cycle by cycle.
XOFF stops a link at once at the mark, with none of the frames that the PCS
may still send.

Decoding of delta records is not tracked as data. It rests on two facts that
the models check or build in, that a join is completed only by a key record
and that a channel in step never loses a record, together with the
compressor rule that a frame after a gap is a key record.

The liveness properties say that some path reaches the goal from every
state, not that every fair path does. A fault that shuts a joining channel out
only under a fixed arrival skew, such as a merge that does not wait for a
joining channel, passes them. That case needs a testbench run in which a
channel relocks behind the others and must get back in step.

Speed grade 2
-------------

At grade 2 the pick reads registered order bits, one for each pair of queue
entries of different channels, and waits a cycle for a head that entered its
queue at the last edge (*Mogote-TAG speed grade 2*, Merge pick).
``merge_pipeline_grade2.m`` is the pipeline model brought to that pick. Its
order bits are loaded at every step from the entries as they stand after it,
a bit between an entry written in the step and any other is left undefined,
and the pick may read an undefined bit only in a check of the model itself.
It checks the properties of the pipeline model above, and in addition that
every bit between two entries not written in the last step matches their
tags. It has the pipeline model's silent channels and tail records, and the
pick and the wait for a new head both leave silent channels out. A channel
that is no longer silent has a head that entered its queue at the last edge,
so the merge waits a cycle for it as for any new head.

The model has three switches, changed only to check it. ``LOOK_AHEAD``
false loads the bits from the heads of the step before, ``STALL_NEW`` false
lets the merge pick a head written in the last step, and
``GARBAGE_CHOICES`` 2 lets an undefined bit take either value. As in the
pipeline model, ``merge_pipeline_grade2`` runs at a window of 4 without
tail records and ``merge_pipeline_grade2_tail`` at a window of 3 with them,
both with every property. ``make model`` also runs it at three channels and
its bound runs as for the pipeline model. Three runs must each find a wrong
pick (bits a step stale without the stall, no stall, and bits left stale
after a pop with the stall in place), and ``merge_pipeline_grade2_past_silent``
must break the order. Their results are in the table above.

Like the pipeline model, it judges a joining head in the step in which it is
the head, where the RTL uses the verdict a cycle later, and it does not model
the split compares of the join judgement and the order check, which are
identities of the arithmetic.
