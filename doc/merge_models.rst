Merge protocol models
=====================

The merge is where the four record streams become one, so its rules are
model-checked before its RTL is trusted. Murphi models in ``murphi/`` cover
it, and ``make model`` checks them with rumur. The message model follows the
frames from the pins to the frame FIFOs, the records, ready, rekey, join,
leave and the Tail rule between the channels and the top, with time in core
cycles, so that it can check the Tail rule's argument about arrival times
and its drain bound. The pipeline model follows the partition output
register, the two-entry channel queue and the one-cycle pick and pop, cycle
by cycle, and a third model brings it to the pick of speed grade 2. All are
written from the *Mogote-TAG specification* (Merge, with Start, Join, Stall,
Tail, Sizes and Frame FIFO and XOFF) and from the decisions listed below.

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

The message model runs at a window of 2 with every event but the ring, and
at a window of 3 with locks and ``CHAN_EN`` fixed. A window of 2 still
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

The run with tags apart (*Tail cases* below) is the exception. Its links
carry a fixed script of tags and only the timing is free, so its tags are
absolute, run from 0 to 6 and are not shifted. It uses a 4-bit pick and a
5-bit full compare, which are exact to 7 and 15, so the pick never limits
it either.

Model of the channel messages
-----------------------------

``merge_messages.m`` has two channels, and three in some of its runs. Each
link can lock and lose lock, and in each core cycle it can deliver one frame
with a rising tag at its pins. The partition holds the frames that have
reached the pins and not yet its queue, each with its age in cycles since
the pins and a flag that is set when the frame reaches the frame FIFO. That
is when the partition pulses ``ev_frame``. A frame becomes a record and is
pushed into the queue as a key or a delta record only after it has reached
the FIFO. The partition holds one record below the mark and reaches the
mark with the second, where it reports ``sts_backlog`` and its link stops,
as XOFF requires. A record is a key when the partition saw ``cfg_rekey`` the
cycle before, or by free choice (key interval, every word changed). At the
top there are ``CHAN_EN``, the two-entry queue with its registered ready, the
Start, Join, Stall and Tail rules, the pick, a ring full bit, the last merged
pair and ``ORDER_FAULT``.

A frame that the compressor reads while ``cfg_enable`` is low is
discarded, as the specification's Delta compressor says, and a pulse given
while ``CHAN_EN`` is low makes no cycle active. In the RTL the read comes
up to two cycles after the pulse, so ``CHAN_EN`` can rise in between and
the frame is kept although its pulse was not counted. The model keeps
this delay. A frame of a disabled channel is read either in the cycle of its pulse
or in the next one (``READ_DELAY``), and it is kept or discarded by
``CHAN_EN`` at the read. A frame of an enabled channel is read in the cycle
of its pulse, since a later read would keep it too, or would discard it
after ``CHAN_EN`` fell, which the partition's drop at the push already
covers. A record is made only from a frame that has been read. The cycle in
which a ``CHAN_EN`` bit rises is an active cycle, as in the specification's
Tail. Without that term a kept frame is younger than the quiet count shows,
and ``merge_messages_no_enable_rise`` finds it passing a silent channel
(*Tail cases*).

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
``PULSE_MIN``    1      8                            pins to ``ev_frame``
``PULSE_MAX``    2      16
``READ_DELAY``   1      0 to 2                       ``ev_frame`` to the
                                                     compressor's read
``SILENT_RUN``   1      16                           empty cycles before now
``MARGIN``       4      64
``QUIET_TIME``   7      ``STALL_LIMIT`` + 64         ``STALL_LIMIT + MARGIN``
===============  =====  ===========================  ==========================

The model takes the quiet time as ``STALL_LIMIT`` plus the margin, which is
the specification's figure whenever ``STALL_LIMIT`` is 4,096 or more. A
smaller ``STALL_LIMIT`` only lengthens the quiet time against the skew, so
this is the tight case.

We scaled the figures so that the relations between them hold as in the
block. The quiet time exceeds the stall limit plus the silent run plus the
partition's longest latency, 7 against 3 + 1 + 2 as 4,160 against
4,096 + 16 + 32. The pulse comes one or two cycles after the pins, which
keeps the factor of two between the ends of its range, and never after the
record could at the latest reach the queue. Each cycle the model chooses
whether the frames that may pulse now wait a cycle, for every link
together. Frames of different cycles can so take either end of the range,
which is what the order argument below turns on. Two frames of one cycle
share the choice, and an early pulse of one of them would only make that
cycle active sooner, which makes neither the order nor the drain worse.

The read follows the pulse by 0 to 2 cycles in the block, 8 to 18 cycles
after the pins. Scaled as the pulse is, by 8, that is up to a quarter of a
model cycle, and we round it up to one cycle, the smallest delay in which a
``CHAN_EN`` write can fall between the pulse and the read. The read still
comes no later than 2 cycles after the pins, as 18 rounds to 16, so a frame
that pulses late is read at once and the partition's latency is unchanged.
The choice to wait is made once a cycle for every disabled channel's frame
that pulses early. Only one ``CHAN_EN`` bit can change between two cycles,
so the channels that share the choice without a change only see their
discards a cycle later.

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
  alone while the queue has room.

With these, the order argument of the Tail rule becomes a relation that the
model checks to the cycle. Say the merge is quiet in cycle j, so no frame
reached a FIFO in the quiet time before it. Every frame then in the block
pulsed at j - Q or earlier and reached its pins at j - Q - ``PULSE_MIN`` or
earlier. A silent channel's next frame either pulsed within the quiet time,
which the quiet in cycle j rules out, or had not pulsed before j, so it
reached its pins at j - ``PULSE_MAX`` or later. The two are at least
Q + ``PULSE_MIN`` - ``PULSE_MAX`` cycles apart, and the skew makes the
silent channel's tag the later one when that is ``STALL_LIMIT`` or more,
that is when ``MARGIN`` is at least ``PULSE_MAX - PULSE_MIN``. A tail record
passes later than the cycle in which it was marked, and the silent channel's
next frame comes later still, so the same relation covers it. The model's
margin of 4 is well above that, as 64 is above 8 in the block, and
``merge_messages_no_margin`` at a margin of 0 breaks the order. An
exploratory run at a margin of 1, made before the compressor's late read
was modelled and with ring events, kept the order (587,828 states), so the
relation is exact to the cycle. The silent run is what makes a channel's
empty queue stand for all of its partition, and
``merge_messages_no_silent_run`` shows that the order needs it.

What the scaling leaves out: the quiet time is 7 cycles rather than 4,160,
so the number of events that fit in one quiet period is small, and the links
deliver at most one frame a core cycle, below the block's line rate at 1.0
frame/ns over four links. The partition's frame FIFO, compressor, output and
skid registers are one ordered store of two frames. The runs at a window of
3 and with three channels keep the pulse at one cycle, since the range of
two took them past the time limit (348 s for the three-channel run, and the
window of 3 ran out of time in its liveness proof).

The model steps every frame's age and the counts once a cycle, so the
counts need no length of their own. It also raises the last merged tag to
the floor when no record in the block is at or below the floor, since every
frame to come is above it and no compare changes. Without that the window
would have to hold the gap between them.

==========================  ========  ==========================================
Setting                     Value     Stands for
==========================  ========  ==========================================
``NCHAN``                   2, 3      four channels
``WINDOW``                  2, 3, 7   2,048 cycles of tag distance
``PICK_BITS``               3, 4      13 pick bits
``FULL_BITS``               4, 5      48 tag bits
``PART_DEPTH``              2         12 records below the mark, and the mark
``QUEUE_DEPTH``             2         2
``HELD``                    3         records held by each high channel in the
                                      run with tags apart
==========================  ========  ==========================================

The Tail rule in the message model
----------------------------------

The quiet count holds the cycles since the last active cycle, one in which
an enabled channel's frame reached its FIFO, a ``CHAN_EN`` bit rose or a
taking-part channel reported backlog. The rise is seen in the first core
cycle with the bit high, as the RTL compares ``CHAN_EN`` with its value in
the cycle before. A record that reaches a queue makes no cycle active. The
merge is quiet in each cycle after the start in which the count is at
``QUIET_TIME`` or more. In a quiet cycle every record in a queue at the
start of the cycle becomes a tail record and stays one until it leaves its
queue, and a record pushed in that cycle becomes one in the next if the
merge is still quiet. This is what the RTL does with its tail bit per queue
slot. A taking-part channel is silent when its queue is empty at the start
of the cycle and was empty in the ``SILENT_RUN`` cycles before. The pick
takes the lowest head of the taking-part channels that are not silent, and
each of them must have a head. It pops that head when no channel is silent,
when the merge is quiet or when the head is a tail record, and otherwise
the merge waits. A silent channel stays in step.

The ghost ``passed`` marks a channel in step that was silent when a record
of another channel was merged, until its own next record is merged, because
such a channel no longer owns the last merged pair while it is idle.

Rumur reports, for each ``cover`` property, whether the search reached it,
and a run in which one is never reached fails. The message model has five:

* a frame reaches its FIFO in the first quiet cycle while a channel is
  silent,
* a frame kept because ``CHAN_EN`` rose between its pulse and its read
  (runs with ``CHAN_EN`` free only),
* a record pushed behind a tail record while the ring is full (runs with
  ring events only, that is ``merge_messages_tail_behind_full_ring``),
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
No loss                        the partition drops a frame only while its
                               channel is disabled or out of the merge, a
                               queued record is discarded only by the join or
                               while its channel is out of the merge, a silent
                               channel stays in step, and a channel in step
                               with nothing in flight owns the last merged pair
                               unless it was passed while silent
Common pause                   a pause of every link that begins while no
                               channel reports backlog removes no channel,
                               whatever its length and with the ring full or
                               not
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
                               every partition and queue can drain (liveness)
Drain bound                    once the links stop, the block is empty within
                               ``QUIET_TIME + DRAIN_ALLOWANCE`` cycles of the
                               last frame at the pins, or ``STALL_LIMIT`` more
                               when a FIFO reports backlog after the stop
                               (invariant)
=============================  =================================================

Rumur checks a liveness property as reachability. From every state that it
reaches there must be a path to a state that meets the property. This is not
the same as every path getting there, so the Tail property has the drain
bound as its twin, which holds on every path. The bound is counted from the
last frame at any pins. The model checks it when the links stop right after
the core cycle of their last frame with the ring free, and a ghost then
counts the cycles while the block is not empty. A stop after a few idle
cycles behaves the same unless a lock, ``CHAN_EN`` or ring event came
between, and the bound does not hold across those. The specification's
bound is ``STALL_LIMIT`` or 4,096, whichever is larger, + 512 cycles, that is
the quiet time + 448. In the model the allowance is found at each size as
the smallest one that passes. In the run with tags apart its 10 cycles are
the latest pulse, 2 cycles after the pins, then six records merged one a
cycle from the first quiet cycle on (5 cycles after the first), a cycle for
each of the two partition restarts, and the ``SILENT_RUN`` cycle in which
channel 1 has emptied and is not yet silent.

==========================  ==========  =====================================
Run                         Allowance   Shown tight by
==========================  ==========  =====================================
two channels, window 2      3           2 fails (exploratory run)
window 3, one-cycle pulse   4           3 fails (exploratory run)
three channels, one-cycle   5           4 fails (exploratory run)
pulse
tags apart                  10          ``merge_messages_drain_bound``
==========================  ==========  =====================================

The runs with ``CHAN_EN`` fixed never wait for a read, and they reach the
same states as before the late read was modelled, so their allowances
stand. The exploratory run at an allowance of 2 for two channels was made
before the late read and with ring events, and it was not repeated.

In the two-channel model with a one-cycle pulse, an exploratory run at its
tight allowance also passed without the ``STALL_LIMIT`` for backlog. With
two channels a channel that leaves by stall leaves no silent channel behind
it, so no quiet time follows the stall. The extension stays in the
invariant as the specification gives it.

The message model stands still once the links have stopped and the block is
empty, which rumur's default reports as a deadlock (every rule leaves the
state as it is). Its runs therefore check only for states with no rule left,
and the progress properties cover the rest.

Tail cases
----------

Each case is a run with a scenario, which narrows what the links may
deliver, and a twin run with a fault that the scenario must reach. In the
two resume scenarios, traffic that goes on keeps the quiet count at 2 or
below and is not narrowed.

``merge_messages_tags_apart``
  Three channels, with locks and ``CHAN_EN`` fixed and the ring free. Channel
  0 is the low channel and carries tag 0. Channels 1 and 2 carry three tags
  each, 1 to 3 and 4 to 6, so each holds two records in its queue and one in
  its partition, below the mark, while it waits for the low channel, which
  then falls silent. The timing of every frame, pulse and push is free within
  the premises, and the links can stop at any point of the script. The block
  is empty within the quiet time + 10 cycles of the last frame. With
  pushes making a cycle active and frames at the FIFOs not counted,
  ``merge_messages_tags_apart_previous_rule`` fails the drain bound. There
  each record pushed after the quiet time restarts the count and is not a
  tail record, so it waits another quiet time as the lowest head. Channel 1
  merges two records in the first quiet period and its third in the
  second, and channel 2's first two go when channel 1 falls silent and its
  third in the third period. In exploratory runs that rule needed an
  allowance of 22 (21 failed), so its tail took 29 cycles from the last
  frame against 17, nearly two quiet times more. We chose the sizes for
  that: a queue of two and one record below the mark give three held
  records a channel, and a second high channel above the first waits for
  the first to empty. With one high channel the same count gives a single
  extra quiet period.
``merge_messages_resume_at_limit``
  After a quiet stretch the links may resume only from three cycles before
  the quiet time runs out on, with locks and ``CHAN_EN`` fixed and the ring
  free. Each link resumes on its own, so one can come a few cycles after
  the other. A tail record waits for the silent channel, and the frames
  that come back reach their FIFOs as the quiet time runs out, which ends
  the quiet, so the records that follow wait for the silent channel, whose
  record comes next and is merged first. With frames at the FIFOs not
  counted, ``merge_messages_resume_at_limit_backlog_only`` breaks the order.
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

The faults below are each put into a copy of the message model by one
constant, and the checker finds each of them.

==================  ==============================================  ==========================
Run                 Fault                                           Found as
==================  ==============================================  ==========================
backlog_only        only backlog makes a cycle active, so the       merged out of order
                    merge turns quiet while a link still streams
                    slowly
no_silent_run       a channel is silent as soon as its queue is     merged out of order
                    empty (window 3, fixed links)
no_margin           quiet time ``STALL_LIMIT`` without the margin   merged out of order
past_silent         a head that is not a tail record is popped      merged out of order
                    past a silent channel once the merge is no
                    longer quiet
no_tail_rule        the merge waits for every channel               drain bound fails
drain_bound         tags apart with an allowance of 9               drain bound fails
no_enable_rise      a ``CHAN_EN`` rise makes no cycle active (ring  merged out of order
                    free)
==================  ==============================================  ==========================

Each run is named ``merge_messages_`` and the name in the table. The fault
without the silent run needs a channel whose queue has just emptied while
its partition still holds a record behind a two-record backlog, that is
three records of one link, so it runs at a window of 3.

``merge_messages_no_enable_rise`` runs in the free scenario with two
channels, a window of 2 and every event but the ring. In the trace that it
stops on, channel 0 is enabled, has merged (0, 0) and is silent, and
channel 1 is locked but disabled. Link 1 delivers tag 1, whose frame pulses
a cycle later while ``CHAN_EN[1]`` is low and waits for its read.
``CHAN_EN[1]`` rises, the frame is read and kept, and its key record
(1, 1) reaches the queue. The quiet count has reached the quiet time by
then, so (1, 1) passes the silent channel 0 and is merged. Link 0
delivered tag 1 in the cycle of the rise, within the skew, and its record
(1, 0) is merged next, once link 1 has lost lock.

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
silent has a head, none past a silent channel unless the merge is quiet or
the head is a tail record, none while the ring is full, and none in a cycle
with a join discard. The partition offers a record, with any newer tag, in any cycle,
and its record is a key exactly when it sees ``cfg_rekey``. A channel can
enter or leave the merge (lock or ``CHAN_EN``) and the ring can fill or free
in any cycle.

The model has the message model's silent channels and tail records without
the time. Any cycle may be a quiet one, in which every queued record
becomes a tail record and any head may pass a silent channel. The time
argument is checked in the message model and taken here as a premise. A
record that the partition loads while its queue is empty has a tag above
every tail record and, in a quiet cycle, above every queued record, and so
does a silent channel's next record after a tail record passed it. A run that breaks the premise is dropped with an ``assume``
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

``make model`` copies each model into ``build/model`` (``MODEL_DIR``), sets
the constants for the other sizes, scenarios and faults with sed (and checks
that each one took), generates the checker with ``rumur --threads 2
--pack-state off``, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it
under a five-minute limit. A run fails on any error, on a cover property
never reached, on a time-out, or on a log without rumur's summary. A run with
an expected finding passes only when the checker stops on that finding. The
cover properties were seen to fail a run: in a first form of
``merge_messages_no_tail_rule`` two of them were never reached, and the run
stopped with two errors before its liveness check. Those two now hold
trivially when the Tail rule is left out.

The figures below come from one ``make model
MODEL_DIR=/var/cache/mogote/model15b MODEL_THREADS=2`` on the project
machine, with two threads a run and one run at a time. It ran all 32 runs
in 40 minutes (2,405 s) and ended with make's exit status 0. The machine
was shared with other work at a load average of 4 to 11, so the times vary
more than the state counts. Much of the time of the runs that pass goes to
the liveness proof, which rumur makes in one thread after the search, and
the runs that stop at an error change their state counts from run to run
with the thread timing. The runs with ``CHAN_EN`` fixed reached the same
state counts as before the late read was modelled in about twice the time,
most likely because each state now evaluates the guards of twice as many
core-cycle rules, which was not measured. ``merge_messages_window3``,
``merge_messages_three`` and ``merge_messages_tags_apart`` came within 50 s
of the five-minute limit.

================================================  =========  ======  ======================
Run                                               States     Time    Result
================================================  =========  ======  ======================
merge_messages                                    481,833    191 s   no error
merge_messages_window3                            694,238    259 s   no error
merge_messages_three                              270,439    252 s   no error
merge_pipeline                                    183,432    79 s    no error
merge_pipeline_tail                               128,712    39 s    no error
merge_pipeline_three                              205,540    146 s   no error
merge_pipeline_bound                              18,392     0 s     wrong pick found
merge_pipeline_three_bound                        45,886     2 s     wrong pick found
merge_messages_tags_apart                         155,090    258 s   no error
merge_messages_tags_apart_previous_rule           137,070    77 s    drain bound fails
merge_messages_resume_at_limit                    18,648     9 s     no error
merge_messages_resume_at_limit_backlog_only       22,873     3 s     merged out of order
merge_messages_tail_behind_full_ring              46,413     20 s    no error
merge_messages_tail_behind_full_ring_past_silent  15,232     2 s     merged out of order
merge_messages_three_past_silent                  68,882     24 s    merged out of order
merge_messages_backlog_only                       1,175,735  200 s   merged out of order
merge_messages_no_silent_run                      231,885    29 s    merged out of order
merge_messages_no_margin                          247,429    38 s    merged out of order
merge_messages_past_silent                        160,705    22 s    merged out of order
merge_messages_no_tail_rule                       385,071    75 s    drain bound fails
merge_messages_drain_bound                        147,697    80 s    drain bound fails
merge_messages_no_enable_rise                     310,793    53 s    merged out of order
merge_pipeline_past_silent                        41,883     3 s     merged out of order
merge_pipeline_grade2                             241,985    108 s   no error
merge_pipeline_grade2_tail                        143,426    50 s    no error
merge_pipeline_grade2_three                       214,687    176 s   no error
merge_pipeline_grade2_bound                       60,832     3 s     wrong pick found
merge_pipeline_grade2_three_bound                 184,009    27 s    wrong pick found
merge_pipeline_grade2_stale                       10,157     0 s     wrong pick found
merge_pipeline_grade2_no_stall                    9,779      0 s     wrong pick found
merge_pipeline_grade2_stale_after_pop             66,714     4 s     wrong pick found
merge_pipeline_grade2_past_silent                 79,649     7 s     merged out of order
================================================  =========  ======  ======================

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
rules, which the models follow, and decisions 13 and 14 are how the models
read its Tail rule.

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
#. Silence, the quiet count and tail records are judged from the queues and
   counts at the start of the cycle, as in the RTL. A record in its queue at
   the start of a quiet cycle is a tail record from that cycle until it
   leaves its queue, even when frames come again before it is merged. A
   record pushed in a quiet cycle is not a tail record in that cycle, but is
   passable while the merge stays quiet. The quiet count starts again after
   each active cycle, and it does not count before the start.
#. A frame is kept or discarded by ``CHAN_EN`` in the cycle of its read,
   and its pulse makes a cycle active only if ``CHAN_EN`` was high in the
   cycle of the pulse. A frame read while the channel was enabled and
   pushed after ``CHAN_EN`` fell is dropped by the partition (decision 1).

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

Tail cases for the testbench
----------------------------

Each Tail case of the message model has a testbench counterpart.

Tags apart at a stop
  Run ``merge_messages_tags_apart``. Case: four channels at line rate, and
  in the last 5 to 9 slots before every link stops, one channel carries the
  tags that all channels carried until then while the other three carry
  tags above it and above each other's, each holding its records below the
  mark. Check that the last record is merged within ``STALL_LIMIT`` or
  4,096, whichever is larger, + 512 core cycles of the last frame at the
  pins, and ``ORDER_FAULT``.
Links resume as the quiet time runs out
  Channel 1's tail record (0, 1) waits for channel 0, and both links resume
  with tag 1 as the quiet time runs out. The frames that come back end the
  quiet, so (0, 1) passes the silent channel 0 as a tail record, but (1, 1)
  is not one and waits, and channel 0's (1, 0) is merged first. Run
  ``merge_messages_resume_at_limit``. Case: stop every link after frames of
  the same tag, with one channel's last record waiting for another's, and
  resume them with frames of the same tag at each offset from 20 core cycles
  before to 20 after the quiet time, one link 4 to 16 cycles after the
  others, checking ``ORDER_FAULT`` and the order in the ring.
Links resume while a tail record is still queued
  The same tail record waits behind a full ring while the links resume. It
  stays a tail record and passes channel 0 when the ring frees, and (1, 1)
  behind it waits for channel 0. Run
  ``merge_messages_tail_behind_full_ring``. Case: fill the ring, stop every
  link after frames of the same tag with one channel's last record queued,
  wait past the quiet time, resume every link with frames of the same tag,
  free the ring, and check ``ORDER_FAULT`` and the order in the ring.
A second silent channel
  With channel 0 silent, channel 2's link lags channel 1's by more than 16
  cycles and falls silent. Channel 1's record is not a tail record, so it
  waits for channel 2. Run ``merge_messages_three``. Case: with link 0
  stopped, run links 1 and 2 with link 2 lagging by 300 cycles and
  ``STALL_LIMIT`` at its reset value, and check ``ORDER_FAULT`` and the
  order in the ring.

What the models leave out
-------------------------

The message model has two channels in most runs. Its three-channel runs
hold locks, ``CHAN_EN`` and the ring, and the one without a script leaves
out the progress properties, so three-way joins and stalls with lock
changes are checked only in the pipeline model, which has no Start, stall
timer, time or backlog. The two-channel run with lock and ``CHAN_EN``
events holds the ring free, and the runs with a full ring hold locks and
``CHAN_EN``, so a full ring together with those events is also checked only
in the pipeline model. With ring events as well, ``merge_messages`` reached
1,332,869 states and took 443 s in an exploratory run. Key records forced
by the FIFO flag after lock, a
dropped frame or a reset are not modelled, because the free choice of key
or delta and ``cfg_rekey`` cover them. Bad frames, CRC, the lock state
machine, the frame FIFO's reset handshake and the pulse that a flush may
give, an overflow by a PCS that ignores XOFF, core reset in mid-traffic and
the link resets are left out. The ring is a full bit, and the packer,
checkpoints, trigger and drain are not modelled. ``cfg_rekey`` reaches the
compressor after one cycle and ``sts_locked`` reaches the merge at once. In
the pipeline model a channel's record type is set by ``cfg_rekey`` alone, and
the order check of merged records a cycle later is folded into the merge
itself.

The times are scaled, so the Tail argument is checked for the relation
between its figures, not for 4,096, 8 to 16, 16, 32 and 64 cycles
themselves. The drain bound is checked for at most three records of a
channel, not the 14 that a queue and a partition hold below the mark, and
the allowance of 448 cycles in the block is not derived from the model's
allowances. The partition's latency is a bound, not the FIFO crossing, the
compressor's four stages and the registers cycle by cycle. XOFF stops a
link at once at the mark, with none of the frames that the PCS may still
send. The run with tags apart follows one script of tags, with free timing,
and it holds the low channel to one frame.

The model checks that nothing is lost across a stop and resume of every
link at once, with the ring full or not. A link that stops on
its own while the others go on can leave by stall in the model, whose
links may skip tags, and the records that it brings back behind the last
merged pair are then discarded by the join. A real link carries every tag,
so such a stop is an arrival skew over ``STALL_LIMIT``, but the model
cannot tell the two apart and does not check that a stop of one link
within the skew loses nothing.

The compressor's read follows the pulse by at most one model cycle, and
only a disabled channel's frame that pulses early waits for it, so the
model does not separate a read 1 core cycle after the pulse from one 2
cycles after it. ``CHAN_EN`` changes only between core cycles, at most once
between two of them, and the partition's ``cfg_enable`` changes with it
(decision 1).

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
