Merge protocol models
=====================

The merge is where the four record streams become one, so its rules are
model-checked before its RTL is trusted. Two Murphi models in ``murphi/``
cover it, and ``make model`` checks them with rumur. The first model follows
the records, ready, rekey, join and leave that pass between the channels and
the top. The second follows the partition output register, the two-entry
channel queue and the one-cycle pick and pop, cycle by cycle. Both are
written from the *Mogote-TAG specification* (Merge, with Start, Join and
Stall) and from the decisions listed below, which the specification did not
state.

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
to a distance of 3, as 13 bits are to 4,095. A window of 4 reaches that
distance and no further. The 4-bit full compare is exact to 7 and never
limits the models.

A tag window is also the stand-in for the specification's rule that channels
stay within 2,048 cycles of each other. A channel's own tags rise. When
nothing of a channel is in flight and the channel is not in step, the models
let its next tag take any value in the window, even one below its earlier
tags. This covers a link that relocks behind the others and adds cases that a
real link cannot produce, which only makes the check harder.

Model of the channel messages
-----------------------------

``merge_messages.m`` has two channels. Each link can lock, lose lock and
deliver frames with rising tags into a frame FIFO of one entry. A full FIFO
reports ``sts_backlog``, and the link then waits, as XOFF requires. The
compressor takes a frame when the output register is free or moving on, may
leave it for a later cycle (the FIFO crossing latency), and sends a key record
when it saw ``cfg_rekey`` the cycle before, or by free choice (key interval,
every word changed). At the top there are ``CHAN_EN``, the two-entry queue
with its registered ready, the Start, Join and Stall rules, the pick, a ring
full bit, the last merged pair and ``ORDER_FAULT``.

The top runs one rule per core cycle. Between two core cycles at most one
link or register event happens: a frame, a lock change, a ``CHAN_EN`` write,
the ring filling or freeing, every link pausing or resuming, or traffic
settling. After traffic settles, locks, ``CHAN_EN`` and the ring keep their
values, which gives the liveness property a fixed world to finish in.

==========================  ======  ============================================
Setting                     Value   Stands for
==========================  ======  ============================================
``NCHAN``                   2       four channels
``WINDOW``                  4       2,048 cycles of tag distance
``PICK_BITS``               3       13 pick bits
``FULL_BITS``               4       48 tag bits
``FIFO_DEPTH``, ``MARK``    1, 1    8 frames, mark at 5
``QUEUE_DEPTH``             2       2
``STALL_LIMIT``             2       4,096 cycles
==========================  ======  ============================================

=============================  =================================================
Property                       Checked as
=============================  =================================================
Order                          every merged (tag, channel) is strictly after the
                               last one in true order, and ``ORDER_FAULT`` is
                               never set
No duplication                 follows from the strict order
No loss                        the compressor drops frames only while its
                               channel is out of the merge, a queued record is
                               discarded only by the join or while its channel
                               is out of the merge, and a channel in step with
                               nothing in flight owns the last merged pair
Rekey                          a joining channel is merged only with a key
                               record, and that merge ends the join and drops
                               ``cfg_rekey``
Ready                          no record reaches a full queue, and ready is
                               high only with room
Common pause                   a pause of every link that begins while no
                               channel reports backlog removes no channel
Progress                       from every state after traffic settles, every
                               FIFO, output register and queue can drain with
                               every taking-part channel in step (liveness),
                               and no state is a deadlock
=============================  =================================================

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
the specification states: no pop until every taking-part channel has a
head, none while the ring is full, and none in a cycle with a join discard.
The partition offers a record, with any newer tag, in any cycle, and its
record is a key exactly when it sees ``cfg_rekey``. A channel can enter or
leave the merge (lock or ``CHAN_EN``) and the ring can fill or free in any
cycle.

The model runs at two sizes. The two-channel size has 3 pick bits and a
window of 4, which reaches the exact distance of the pick. The three-channel
size has 2 pick bits, a 3-bit full compare and a window of 2, so that three
heads can be picked and two joining channels can discard in one cycle within
five minutes. Each size is run once more with a window one wider than the
pick is exact for, and that run passes only if the checker finds a wrong
pick. This shows the bound from both sides.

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
                               (tag, channel) in true order
Order, loss, duplication       as in the message model, for the merged stream
                               and the discards
Progress                       every queue can drain (liveness), and no state
                               is a deadlock
=============================  =================================================

Running the models
------------------

``make model`` copies each model into ``build/model``, sets the constants
for the other sizes with sed (and checks that each one took), generates the
checker with ``rumur --threads 2 --pack-state off``, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it under a five-minute limit. A run
fails on any error, on a time-out, or on a log without rumur's summary. The
two bound runs pass only on the expected wrong pick.

The figures below come from one ``make model`` on the project machine, with
two threads. The liveness proof takes a third to two thirds of each time.

==============================  ==========  =======  ======================
Run                             States      Time     Result
==============================  ==========  =======  ======================
merge_messages                  1,292,661   76 s     no error
merge_pipeline                  183,432     56 s     no error
merge_pipeline_three            205,540     95 s     no error
merge_pipeline_bound            21,512      0 s      wrong pick found
merge_pipeline_three_bound      52,261      2 s      wrong pick found
==============================  ==========  =======  ======================

The bound runs stop at the first error, so their state counts change from
run to run with the thread timing (558 to 53,000 in the runs made so far).

As a check of the checks, four faults were put into copies of the pipeline
model, one at a time, and each was caught: ready that ignores the pop (a
queue pushed and popped in one cycle goes not ready), ready that ignores the
push (ready without room), ties that go to the higher channel (wrong pick),
and a join that keeps delta records (join merged a delta).

Decisions
---------

These rules were needed to write the models and are not in the
specification. They should go into it.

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
#. Start is decided once an enabled channel has locked, and its
   ``STALL_LIMIT`` count goes on from that first lock even if the channel
   loses lock again. Before the start the merge neither pops nor makes join
   discards, and the stall timers do not run. Records of channels that do
   not take part are discarded from reset on.
#. A channel that does not take part loses one queued record per cycle, the
   head, whatever the merge does. Its ``rec_ready`` follows the queue as
   usual, so its records are taken and discarded.
#. Several joining channels can discard in the same cycle. No record is
   merged in a cycle with a join discard, which also follows from the rule
   that every taking-part channel needs a head.
#. While the ring is full only merge pops stop. Discards go on.
#. The stall timer runs only after the start and while the ring is not full,
   and it clears in any cycle in which its condition fails. A full ring
   stops the merge for reasons that have nothing to do with an empty head.
#. A common pause removes no channel only if no taking-part channel reports
   ``sts_backlog`` when it begins. This holds while the arrival skew is
   within the line-rate figure. With a larger skew the leading channels sit
   at the mark, and a common pause longer than ``STALL_LIMIT`` removes the
   lagging channel, which joins again when its records return and loses the
   ones that are then behind. The Stall section's sentence on a common pause
   should say so.
#. A channel that left by stall has an empty queue, and the first record to
   reach it makes the channel join, with ``cfg_rekey`` already high.
#. ``ORDER_FAULT`` is set when a merged pair is not strictly after the one
   before, so a repeat sets it too.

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

Two more variants were checked and found nothing. Merging in the same cycle
as a join discard changes nothing, because the discarding channel has no head
in that cycle. Letting the stall timer run while the ring is full breaks no
property, and decision 9 rests on what a user expects rather than on a
counterexample.

What the models leave out
-------------------------

The message model has two channels. A three-channel run of it did not finish
within five minutes (about 2.8 million states at the limit), so three-way
picks and simultaneous joins are checked only in the pipeline model, which
has no Start, stall timer or backlog. Key records forced by the FIFO flag
after lock, a dropped frame or a reset are not modelled, because the free
choice of key or delta and ``cfg_rekey`` cover them. Bad frames, CRC, the
lock state machine, the frame FIFO's reset handshake, an overflow by a PCS
that ignores XOFF, core reset in mid-traffic and the link resets are left
out. The ring is a full bit, and the packer, checkpoints, trigger and drain
are not modelled. ``cfg_rekey`` reaches the compressor after one cycle and
``sts_locked`` reaches the merge at once. In the pipeline model a channel's
record type is set by ``cfg_rekey`` alone, and the order check of merged
records a cycle later is folded into the merge itself.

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
tags.

The model has three switches, changed only to check it. ``LOOK_AHEAD``
false loads the bits from the heads of the step before, ``STALL_NEW`` false
lets the merge pick a head written in the last step, and
``GARBAGE_CHOICES`` 2 lets an undefined bit take either value. ``make
model`` runs it at both sizes and its bound runs as for the pipeline model,
and three runs that must each find a wrong pick: bits a step stale without
the stall, no stall, and bits left stale after a pop with the stall in
place. One ``make model`` on the project machine (4 jobs of 2 threads):

======================================  ========  ======  ==================
Run                                     States    Time    Result
======================================  ========  ======  ==================
merge_pipeline_grade2                   241,985   84 s    no error
merge_pipeline_grade2_three             214,687   123 s   no error
merge_pipeline_grade2_bound             29,621    1 s     wrong pick found
merge_pipeline_grade2_three_bound       126,261   12 s    wrong pick found
merge_pipeline_grade2_stale             756       0 s     wrong pick found
merge_pipeline_grade2_no_stall          636       0 s     wrong pick found
merge_pipeline_grade2_stale_after_pop   37,819    1 s     wrong pick found
======================================  ========  ======  ==================

Like the pipeline model, it judges a joining head in the step in which it is
the head, where the RTL uses the verdict a cycle later, and it does not model
the split compares of the join judgement and the order check, which are
identities of the arithmetic.

