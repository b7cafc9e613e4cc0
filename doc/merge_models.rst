Merge protocol models
=====================

The merge is where the four record streams become one, so its rules are
model-checked before its RTL is trusted. Murphi models in ``murphi/`` cover
it, and ``make model`` checks them with rumur. The message model follows the
records, ready, rekey, join, leave and quiet that pass between the channels
and the top. The pipeline model follows the partition output register, the
two-entry channel queue and the one-cycle pick and pop, cycle by cycle, and
a third model brings it to the pick of speed grade 2. All are written from
the *Mogote-TAG specification* (Merge, with Start, Join, Stall and Tail) and
from the decisions listed below.

Tags in the models
------------------

The models keep every tag relative to the oldest live tag, that is the
oldest one held in a FIFO, an output register, a queue or the last merged
pair, and shift all of them down after each step. Live tags then lie in 0 to
``WINDOW - 1``. The pick and the join compare take the signed difference of
the low bits, as the hardware does. A difference modulo 2^n does not change
when every tag moves by the same amount, so this covers every position of
the tag wrap without an absolute tag in the state. The checker itself
compares the relative tags as plain integers, which is the true order.

The 48-bit tag becomes a 4-bit tag (``FULL_BITS``) and the 13-bit pick
becomes 3 bits (``PICK_BITS``). A signed difference of n bits orders two tags
correctly while they are at most 2^(n-1) - 1 apart, so 3 pick bits are exact
to a distance of 3, as 13 bits are to 4,095. The pipeline models use a
window of 4, which reaches that distance and no further. The 4-bit full
compare is exact to 7 and never limits the models.

The message model uses a window of 2 with the Tail rule, and a window of 3 in
a run without quiet channels. At a window of 3 the Tail rule took it past a
million states and past the five-minute limit with two threads. A window of
2 still holds a record behind, equal to or after the last merged pair, and
two channels with the same tag, which is what the join and the quiet rules
turn on. The run at a window of 3 leaves out the liveness properties, since
without quiet channels the merge can wait for good. The pick at its exact
distance is left to the pipeline models.

A tag window is also the stand-in for the specification's rule that channels
stay within 2,048 cycles of each other. A channel's own tags rise. When
nothing of a channel is in flight and the channel is not in step, the models
let its next tag take any value in the window, even one below its earlier
tags. This covers a link that relocks behind the others and adds cases that a
real link cannot produce, which only makes the check harder.

Model of the channel messages
-----------------------------

``merge_messages.m`` has two channels. Each link can lock, lose lock and
deliver frames with rising tags into a frame FIFO of one entry. The FIFO
reaches the mark only while a full queue holds the partition's output
register, so a frame behind a held register stands for a FIFO at the mark.
It reports ``sts_backlog``, and the link then waits, as XOFF requires. The
compressor takes a frame when the output register is free or moving on, may
leave it for a later cycle (the FIFO crossing latency), and sends a key record
when it saw ``cfg_rekey`` the cycle before, or by free choice (key interval,
every word changed). At the top there are ``CHAN_EN``, the two-entry queue
with its registered ready, the Start, Join, Stall and Tail rules, the pick, a
ring full bit, the last merged pair and ``ORDER_FAULT``.

The top runs one rule per core cycle. Between two core cycles at most one
link or register event happens: a frame, a lock change, a ``CHAN_EN`` write,
the ring filling or freeing, every link pausing or resuming, or traffic
settling. Traffic settles in one of two ways. Either the links go on
delivering frames, or they stop for good. In both, locks, ``CHAN_EN`` and the
ring keep their values from then on, which gives the liveness properties a
fixed world to finish in. The choice is made once, so a run in which the
links go on can never turn into one in which they stop.

The quiet count has no length in the model. It is below 16, past 16, or near
its limit, which is the quiet time, or 256 while a channel is quiet. In a
cycle after the start with no record reaching a queue and no backlog, the
checker may move it on by one of these steps, or let it run out once it is
near its limit. Any record reaching a queue or any backlog puts it back below
16. This covers every quiet time and the 256 of a second quiet channel with
any number of events during the count. It also lets the count pass 16 in the
cycle after a restart, which can only end quiet sooner.

A frame reaches its queue within 16 cycles unless a full queue holds it
(13 to 16 link cycles, *Mogote-TAG specification*, Sizes). The crossing
latency of the model has no bound, so the model holds the count to that
fact. The count comes near its limit only when every frame on its way is held
by a full queue, and runs out only once every frame that was on its way
before then has arrived or is still held.

==========================  ========  ==========================================
Setting                     Value     Stands for
==========================  ========  ==========================================
``NCHAN``                   2         four channels
``WINDOW``                  2, 3      2,048 cycles of tag distance
``PICK_BITS``               3         13 pick bits
``FULL_BITS``               4         48 tag bits
``FIFO_DEPTH``              1         12 frames, at the mark while held
``QUEUE_DEPTH``             2         2
``STALL_LIMIT``             2         4,096 cycles, for the start and stall
                                      timers
quiet count                 3 steps   the quiet time, 256 and 16 cycles
==========================  ========  ==========================================

=============================  =================================================
Property                       Checked as
=============================  =================================================
Order                          every merged (tag, channel) is strictly after the
                               last one in true order, and ``ORDER_FAULT`` is
                               never set, while the links keep the premise
                               below
No duplication                 follows from the strict order
No loss                        the compressor drops frames only while its
                               channel is out of the merge, a queued record is
                               discarded only by the join or while its channel
                               is out of the merge, a channel in step with
                               nothing in flight owns the last merged pair
                               unless it was passed over while quiet, and no
                               record of a channel that went quiet in step is
                               discarded before its next one is merged
Rekey                          a joining channel is merged only with a key
                               record, and that merge ends the join and drops
                               ``cfg_rekey``
Ready                          no record reaches a full queue, and ready is
                               high only with room
Quiet                          a quiet channel has no head
Common pause                   a pause of every link that begins while no
                               channel reports backlog removes no channel
Progress                       from every state after traffic settles with the
                               links going on, every FIFO, output register and
                               queue can drain with every taking-part channel
                               in step (liveness), and no state is a deadlock
Tail                           from every state after traffic settles with the
                               links stopped for good, every FIFO, output
                               register and queue can drain (liveness)
=============================  =================================================

Rumur checks a liveness property as reachability. From every state that it
reaches there must be a path to a state that meets the property. This is not
the same as every path getting there, and it says nothing of the number of
cycles. The Tail property therefore shows that the last records are not held
for good, but not the specification's bound of the quiet time + 512 cycles.

The Tail rule in the message model
----------------------------------

When the count runs out, each channel that takes part, has no head and
receives no record in that cycle becomes quiet from the next cycle. It stays
in step, its ``cfg_rekey`` stays low, and the merge no longer waits for it. A
record that reaches the queue of a quiet channel, or an empty queue of any
channel while the count is past 16, ends quiet for every channel from the
next cycle. A channel that stops taking part, by lock, ``CHAN_EN`` or stall,
stops being quiet. The ghost ``passed`` marks a channel that went quiet in
step until its next record is merged, because such a channel no longer owns
the last merged pair while it is idle.

The specification keeps order across a quiet period only while the links'
arrival skew is under 256 cycles and the links do not resume within 16 cycles
of the last record of a tail reaching its queue. The model holds the links to
that premise.

#. Once the count comes near its limit, and until every channel passed over
   while quiet has been merged again, each frame is newer than the newest
   record then in the block, unless that record has since been discarded.
#. While a channel is quiet, the first link to resume waits until the count
   is past 16 and no frame or record is on its way.

With that premise alone the checker finds order broken in two ways, given
below under Counterexamples. ``merge_messages`` therefore narrows the premise
further, and two runs keep each finding in ``make model`` until the rule or
its premise changes.

#. No link resumes while the count is near its limit and no channel is
   quiet yet (``RESUME_CLEAR``). Without it,
   ``merge_messages_resume_near_limit`` breaks order.
#. The first link to resume also waits until every queue is empty
   (``TAIL_MERGED``). Without it, ``merge_messages_tail_queued`` breaks
   order.

Four faults were put into copies of the message model, each by one constant,
and the checker finds each of them.

==============  ========================================  ====================
Run             Fault                                     Found as
==============  ========================================  ====================
wait_quiet      the merge still waits for quiet channels  Tail property fails
quiet_join      a quiet channel is out of step and joins  record lost after
                when quiet ends                           quiet
quiet_head      a channel with a head can go quiet        head while quiet
no_empty_end    only a record of a quiet channel ends     merged out of order
                quiet
==============  ========================================  ====================

Each run is named ``merge_messages_`` and the name in the table. The
``quiet_join`` fault is the rule as it was first drafted, and the third fault
is also put into both pipeline models.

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
quiet has a head, none while the ring is full, and none in a cycle with a
join discard. The partition offers a record, with any newer tag, in any
cycle, and its record is a key exactly when it sees ``cfg_rekey``. A channel
can enter or leave the merge (lock or ``CHAN_EN``) and the ring can fill or
free in any cycle.

The model has the quiet channels of the message model without the count. The
count may run out in any cycle in which no link delivers and no record
reaches a quiet channel or an empty queue. It is past 16 then, so while a
channel is quiet every record that reaches an empty queue ends quiet, which
only makes quiet shorter than it can be. A quiet channel's next record is
newer than every record in the block, which is the skew premise. The pick
compares the heads of the channels that are not quiet.

The model runs at two sizes. The two-channel size has 3 pick bits and a
window of 4, which reaches the exact distance of the pick. The three-channel
size has 2 pick bits, a 3-bit full compare and a window of 2, so that three
heads can be picked and two joining channels can discard in one cycle within
five minutes. Each size is run once more with a window one wider than the
pick is exact for, and that run passes only if the checker finds a wrong
pick. This shows the bound from both sides.

Quiet channels are checked at the two-channel size. At three channels the
model with quiet channels reached 534,911 states in 216 s without its
liveness property, too close to the limit, so the three-channel runs keep
every channel out of quiet (``QUIET_CHANNELS`` false). The pick leaves out a
quiet channel as it leaves out one that is out of the merge, and the
three-channel runs pick among every subset of channels, since any channel
can leave the merge in any cycle.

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
                               that are not quiet
Order, loss, duplication       as in the message model, for the merged stream
                               and the discards
Quiet                          a quiet channel has no head
Progress                       every queue can drain (liveness), and no state
                               is a deadlock
=============================  =================================================

Running the models
------------------

``make model`` copies each model into ``build/model``, sets the constants
for the other sizes and for the faults with sed (and checks that each one
took), generates the checker with ``rumur --threads 2 --pack-state off``,
compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it under a five-minute
limit. A run fails on any error, on a time-out, or on a log without rumur's
summary. A run with an expected finding passes only when the checker stops
on that finding.

The figures below come from one ``make model MODEL_DIR=build/model_tail
MODEL_THREADS=2`` on the project machine, with two threads a run and one run
at a time. It ran all 22 runs in 20 minutes. The machine was shared with
other work at a load average of about 12, so the times vary more than the
state counts. The three-channel runs keep their state counts from before the
Tail rule and took 180 s and 223 s, against 95 s and 123 s before. Much of
each time goes to the liveness proof, which rumur makes in one thread after
the search.

==================================  ==========  =======  =======================
Run                                 States      Time     Result
==================================  ==========  =======  =======================
merge_messages                      284,525     65 s     no error
merge_messages_window3              336,103     26 s     no error, no liveness
merge_pipeline                      270,146     154 s    no error
merge_pipeline_three                205,540     180 s    no error
merge_pipeline_bound                17,030      1 s      wrong pick found
merge_pipeline_three_bound          48,400      3 s      wrong pick found
merge_messages_wait_quiet           215,272     67 s     Tail property fails
merge_messages_quiet_join           46,598      4 s      record lost after quiet
merge_messages_quiet_head           3,277       0 s      head while quiet
merge_messages_no_empty_end         131,145     13 s     merged out of order
merge_pipeline_quiet_head           1,237       0 s      head while quiet
merge_messages_resume_near_limit    162,285     18 s     merged out of order
merge_messages_tail_queued          284,331     31 s     merged out of order
==================================  ==========  =======  =======================

The runs that stop at an error change their state counts from run to run
with the thread timing.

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
rules, which the models follow, and decision 13 gives the timing of its Tail
rule.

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
   discards, and the stall timers and the quiet count do not run. Records of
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
#. A channel becomes quiet in the cycle in which the count runs out, and the
   merge stops waiting for it from the next cycle. An empty queue is one with
   no head at the start of the cycle, as in the RTL. A record that ends quiet
   in the cycle in which the count runs out wins, and no channel goes quiet
   in that cycle.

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
* ``STALL_LIMIT`` is 2 in the model and is not a register, so the rule that a
  limit of 0 acts as 1 and the exact cycle at which each count reaches its
  limit are not checked.

Counterexamples and testbench cases
-----------------------------------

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

Links resume as the count runs out
  Channel 0's record with tag 0 is merged, and channel 1's tail record
  (0, 1) waits for channel 0 in its queue. The count comes near its limit,
  and both links resume with frames of tag 1, channel 0's first. In the cycle
  in which the count runs out, channel 1's frame becomes a record while
  channel 0's is still in its FIFO, so channel 0 has no head, receives no
  record and goes quiet. The merge then takes (0, 1), and channel 1's (1, 1)
  reaches a queue that is not empty, so quiet goes on and (1, 1) is merged
  too. Channel 0's (1, 0) reaches its queue after that, ends quiet, is merged
  behind (1, 1) and sets ``ORDER_FAULT``. The skew is one frame, and the links
  resume a quiet time after the tail reached its queue, so the specification's
  premise holds. Case: stop every link after frames of the same tag, with one
  channel's last record still waiting for another's, and resume them with
  frames of the same tag at each offset from 20 core cycles before to 20
  after the quiet time, checking ``ORDER_FAULT`` and the order in the ring.
  Run ``merge_messages_resume_near_limit``. The window is about a frame's
  crossing wide. The rule could keep a channel out of quiet while its
  partition has a frame on its way, or the premise could keep the links from
  resuming within 16 cycles of the quiet time running out.

Links resume while a tail record is still queued
  Channel 0's record with tag 0 is merged, and channel 1's tail record
  (0, 1) waits in its queue while the ring is full. The count runs out and
  channel 0 goes quiet. More than 16 cycles after the tail reached its queue,
  both links resume with frames of tag 1, channel 0's first. The ring frees,
  the merge takes (0, 1), and channel 1's (1, 1) reaches a queue that is not
  empty, so it is merged without waiting for channel 0, whose (1, 0) then
  comes behind it and sets ``ORDER_FAULT``. Without a full ring the same
  happens when the links resume in the few cycles in which the tail is
  merged. Case: fill the ring, stop every link after frames of the same tag
  with one channel's last record queued, wait past the quiet time, resume
  every link with frames of the same tag, free the ring, and check
  ``ORDER_FAULT`` and the order in the ring. Run
  ``merge_messages_tail_queued``. The premise could count 16 cycles from the
  last record of a tail leaving its queue, or the rule could end quiet when a
  record reaches any queue while a channel is quiet.

The rule as first drafted
  In the first draft of the Tail rule a quiet channel was out of step, with
  ``cfg_rekey`` high, and joined when quiet ended. The message model found
  it losing records in two ways. A frame on its way as its channel went quiet
  became a delta record, which the join then discarded, even with a single
  channel. A link that resumed while another channel still had a tail record
  lost its first record, which came behind that tail record and was
  discarded. The rule as it stands keeps a quiet channel in step, and the
  ``quiet_join`` run finds such a loss again.

Two more variants were checked before the Tail rule and found nothing.
Merging in the same cycle as a join discard changes nothing, because the
discarding channel has no head in that cycle. Letting the stall timer run
while the ring is full broke no property, and the specification now has it
run.

What the models leave out
-------------------------

The message model has two channels. A three-channel run of it did not finish
within five minutes before the Tail rule (about 2.8 million states at the
limit), so three-way picks and simultaneous joins are checked only in the
pipeline model, which has no Start, stall timer, quiet count or backlog. Key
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

The quiet count has no length in the model, so neither the bound of the
quiet time + 512 cycles nor the difference between the quiet time, 256 and
16 cycles is checked, and a skew just under 256 cycles is not told apart from
one just over. With three channels the
256 cycles of a second quiet channel lower the skew that keeps order. While
channel 0 is quiet, channel 1's record with tag t waits for channel 2, and
channel 2's link holds frames with tags below t for 300 cycles. Channel 2
goes quiet after 256 cycles, t is merged, and channel 2's frames come behind
it and set ``ORDER_FAULT``. The Tail subsection allows this, but the Sizes
section says that any arrival skew under ``STALL_LIMIT`` keeps order. This
was worked out by hand and not checked, since the message model has two
channels.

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
tags. It has the pipeline model's quiet channels, and the pick and the wait
for a new head both leave them out. A channel whose quiet has just ended has
a head that entered its queue at the last edge, so the merge waits a cycle
for it as for any new head.

The model has three switches, changed only to check it. ``LOOK_AHEAD``
false loads the bits from the heads of the step before, ``STALL_NEW`` false
lets the merge pick a head written in the last step, and
``GARBAGE_CHOICES`` 2 lets an undefined bit take either value. With quiet
channels its liveness proof took it to 245 s, so ``merge_pipeline_grade2``
checks every property but progress, and ``merge_pipeline_grade2_no_quiet``
checks every property without quiet channels. ``make model`` also runs it at
three channels and its bound runs as for the pipeline model. Three runs must
each find a wrong pick (bits a step stale without the stall, no stall, and
bits left stale after a pop with the stall in place), and one must find the
fault of a channel with a head going quiet. From the same ``make model`` as
above:

=====================================  ========  ======  =====================
Run                                    States    Time    Result
=====================================  ========  ======  =====================
merge_pipeline_grade2                  348,565   75 s    no error, no liveness
merge_pipeline_grade2_no_quiet         241,985   130 s   no error
merge_pipeline_grade2_three            214,687   223 s   no error
merge_pipeline_grade2_bound            62,446    5 s     wrong pick found
merge_pipeline_grade2_three_bound      164,382   34 s    wrong pick found
merge_pipeline_grade2_stale            7,279     0 s     wrong pick found
merge_pipeline_grade2_no_stall         5,113     0 s     wrong pick found
merge_pipeline_grade2_stale_after_pop  37,186    4 s     wrong pick found
merge_pipeline_grade2_quiet_head       197       0 s     head while quiet
=====================================  ========  ======  =====================

Like the pipeline model, it judges a joining head in the step in which it is
the head, where the RTL uses the verdict a cycle later, and it does not model
the split compares of the join judgement and the order check, which are
identities of the arithmetic.
