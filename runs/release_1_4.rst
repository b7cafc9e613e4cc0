Release 1.4: the Tail rule keeps the order, and the flat hold miss
==================================================================

Release 1.4 mends the merge's Tail rule in both tops and closes grade 2's
hold miss across the hierarchy. The RTL of grade 1 is release 1.3's with
``v1_4/rtl.patch`` (``make v1_4-source``), and grade 2's ``tag_merge`` in
``grade2/rtl`` carries the same mend. The partitions are unchanged. Both
tops were laid out again from their RTL on the floorplan, grid, clock and
scan plan of release 1.3, grade 1 as the new level ``mogote_tag_v1_4``.

The fault
---------

With every link paused after the same tag T and resumed after about the
quiet time, one link a few cycles late, release 1.3 merged the late
channel's first record behind newer records of the others and set
``ORDER_FAULT``. Its quiet rule had two holes:

- quiet began from a registered compare, so records that reached their
  queues in the cycle the count ran out did not stop a channel without a
  head from going quiet;
- quiet ended only on a push to a quiet channel, or to an empty queue after
  16 quiet cycles, and the resumed links' records landed in queues that
  still held their tail, so the quiet channel was passed over for as long
  as they kept coming.

The same holes gave the two cases that the merge models had found (a resume
as the count runs out, a tail still queued behind a full ring) and a
three-channel case with a link 256 to 2,048 cycles behind another.

The mend
--------

The rule now separates the records by when they reached their queues,
not by what the channels do afterwards (specification, Tail). A record
that has sat in its queue for a whole quiet time, ``STALL_LIMIT`` or 4,096
cycles whichever is larger plus 64, with no record arriving and no backlog
anywhere, is a tail record. A channel is silent when its queue has been
empty for 16 cycles. A tail record that is the lowest head may pass the
silent channels; any other record waits for every taking-part channel.
Within an arrival skew under ``STALL_LIMIT``, a silent channel's next
record was at its pins less than 48 cycles before the pass, and the tail
record more than ``STALL_LIMIT`` + 64 cycles before it, so the silent
channel's record has the later tag.

In ``tag_merge`` the quiet count is 17 bits and compares with a registered
quiet time. Each queue entry has a tail bit, set from the registered
``quiet_due`` and cleared by a push into its slot, and each channel counts
its empty cycles to 16. A pop of a channel needs its head to be a tail
record whenever some taking-part channel is silent. The pick is one-hot, so
the condition goes on each channel's pop beside the pick, and adds no
level to the path from the pick to the pops. The quiet channel flags, the
256 and 16 cycle thresholds and the end of quiet are gone.

The tail now reaches the ring in rounds. Each quiet period merges the
records that were in the queues, at most two a channel, and those behind
them in the partition wait for the next. A channel holds at most 12
records below the mark, so the bound is six quiet times + 512 core cycles.

Tests
-----

``v1_4/tb.patch`` adds ``test_resume`` to the bench's stall run (after
stall and rejoin, since sign-off allows twelve runs). Every link ends with
tag T, pauses and resumes with T+1, one link 4 to 16 core cycles late, at
54 offsets from 12 cycles before release 1.3's quiet time to 120 after it,
at ``STALL_LIMIT`` 1,000 and 5,011 in turn. Each round checks
``ORDER_FAULT``, the window's order and content, each link's last frame
before the pause and first after the resume, and ``DISCARDS`` and
``STALLS``. The patch also moves ``test_tail``'s wait to the new bound.

On release 1.3's RTL the stall run fails at both grades:

.. code-block:: text

   grade 1: resume round 9 (STALL_LIMIT 5011, links resumed 5008 core cycles after the last frame
            at tag 000001000448, link 0 10 cycles later): ORDER_FAULT is set
            record 201 (row 55 word 9, channel 0, tag 000001000449) is not after the record
            before it (channel 3, tag 00000100044a)
   grade 2: resume round 8 (STALL_LIMIT 1000, links resumed 4092 core cycles after the last frame
            at tag 0000010003e3, link 0 5 cycles later): ORDER_FAULT is set

On release 1.4's RTL all twelve runs pass at both grades in our simulator
and in its Verilator build. A separate sweep of every offset from -12 to
+130 at both limits and both grades found no error. On release 1.3 the
fault showed only with link 0 late, at offsets -4 to -2, and the committed
plan steps one cycle there. The
second tests of the bench run at grade 1's link period at grade 2, because
the locked ``next_test`` sets it; ``test_resume`` restores the grade's.

Merge models
------------

The rule went through the merge's Murphi models before the RTL. The message
model now counts time in core cycles, scaled (``STALL_LIMIT`` 3, partition
latency 1, the silent run 1, the margin 3), with links held to the skew
premise and partitions that keep records behind a full queue.
``make model`` ran 29 of 29 runs as expected: the main runs pass, the three
cases against release 1.3's rule pass (``merge_messages_resume_at_limit``,
``merge_messages_tail_behind_full_ring``, ``merge_messages_three``), and each
wrong variant is found (tail taken with a push of the same cycle, no silent
run, no +64 margin, a non-tail head past a silent channel, no tail rule, a
drain bound one cycle short). The merge model notes give the scaling, the
state counts and what is not modelled.

Layout
------

Both tops were laid out from their RTL with release 1.3's floorplan, grid,
clock and scan plan. The flow now has its own constraints for repair and
the ECO (``FLOW_SDC_FUNC``, ``FLOW_SDC_SHIFT``) and more kinds of ECO pass;
the flow document describes them.

Grade 1 (``mogote_tag_v1_4``) missed setup at global route by 28.0 ps on
343 endpoints, from ``m_axi_wready`` into the drain's ``high_data``
registers, whose clock comes about 100 ps before the reference register's at
SS with the derates. Release 1.3's layout of the same top was at -0.2 ps
there. Detailed routing brought it to +18.3 ps and the pass at SS to
+25.0 ps; the final report reads +20.5 ps of setup at SS and +8.8 ps of hold
at FF, and ``make check-flat`` +18.9 ps and +3.4 ps.

Grade 2's top took six layouts of its back end, each judged on the flow's
final report (one corner a session, as sign-off times) and on
``make check-flat``:

==============================================  ============  ==============  ================
ECO passes and flow constraints                 Setup SS      Hold shift FF   Flat setup / hold
==============================================  ============  ==============  ================
``SS TT FF``                                    -33.6 ps      +6.3 ps         -
``SS TT FF SS,FF``                              +0.7 ps       +0.6 ps         -
as above, hold repaired at FF alone, area 20%   +8.4 ps       +0.3 ps         -5.7 / +3.3 ps
as above, host outputs 10 ps tighter            +4.1 ps       +2.6 ps         -1.9 / +4.0 ps
as above, host outputs 25 ps tighter            +2.2 ps       -0.9 ps         +12.5 / +1.8 ps
as above, then a pass at FF                     -53.7 ps      +6.4 ps         -
as above, then a pins pass at FF (kept)         +2.2 ps       +4.2 ps         +12.5 / +4.0 ps
==============================================  ============  ==============  ================

With ``SS TT FF`` the pass at SS swapped cells on the paths from
``m_axi_wready`` into the drain's entry registers to faster ones, which
broke their hold in shift mode at FF, where every input budget starts at
0 ps. The pass at FF then put a hold buffer on the shared part of those
paths (six loads), which cost 50 ps at SS. A pass that loads SS and FF
together sees both, but times the port budgets a few picoseconds off the
single-corner figure, so it left two D pins 0.9 ps short of hold. A last
pass at FF alone undid the setup again. The pins pass puts one buffer
(``BUFx2_ASAP7_75t_SL``) before the AO32 input by which each miss's path
enters, whose late paths had 29 ps at SS, and left setup unchanged.
A sign-off ``--only slack,electrical`` run on the layout before the pins pass
read +20.7 ps of setup and +3.1 ps of hold, so the flow's report is the
stricter of the two on this top.

The repair at placement and at global route also pads paths that meet hold
narrowly: 1,108 and 1,604 hold buffers at grade 2, most on paths that met.
Those stages were left as they were, and the ECO at SS and TT no longer
repairs hold.

Own checks
----------

On the working build of commit cbcf5ee, ``make checks`` on the two new tops
(the partitions are unchanged):

.. code-block:: text

   check-flat mogote_tag_v1_4: setup_wns_ps_func_SS 18.9, hold_wns_ps_func_FF 3.4  PASS
   check-flat mogote_tag_grade2: setup_wns_ps_func_SS 12.5, hold_wns_ps_func_FF 4  PASS
   check-clocks mogote_tag_grade2: skew_ps_clk_core_SS 88.8, ... hierarchy_skew_ps_clk_core_SS 88.8  FAIL

Grade 2's core clock spreads over 356.8 to 445.6 ps at SS among the top's
own registers, against the limit of 80 ps (grade 1: 62.2 ps, release 1.3's
grade 2: 45.8 ps). The clock buffers are as the tree stage left them in
every later stage; the early end is a group of the drain's, ring's and
reset's registers on one branch, and the late end the queue registers of
channel 2. The tree stage's own report gave a spread of 26.1 ps on its
estimate. A new tree would have meant a new layout and a new sign-off of
the top, which this release did not run, so the miss stands open.

The grade's unit benches pass against release 1.4's copy, and their 21
cases fail as they must. ``make skew-probe`` gives 28 and 28 link cycles at
grade 1 and 27 and 30 at grade 2, as before.

Sign-off
--------

Whole runs with ``--record`` on the working build of commit cbcf5ee wrote
the tops' figures to runs/signoff.csv:

================  ==========  =========  =========  ===========================
Level             Setup SS    Hold       Power      Verdict
================  ==========  =========  =========  ===========================
mogote_tag_v1_4   +11.6 ps    +8.5 ps    103.20 mW  SIGNOFF PASS, 29 items
mogote_tag_grade2 +20.7 ps    +6.5 ps    107.64 mW  28 passed, levels failed
================  ==========  =========  =========  ===========================

Grade 2's ``levels`` item failed only because the grade partition's run was
older than the grade's sources (``tag_merge.sv`` is in the copy that both
levels' design descriptions name). Sign-off read grade 1's setup 9 ps below
the flow's final report and grade 2's 18 ps above it.

Clean build and release runs
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on commit cf3b6ec in a fresh
clone beside the specification's lock, with an empty build folder, from
20:52 to 23:26, and exited with an error because two own checks failed. The rebuild took 20 minutes, and every level's final DEF,
netlist, GDS and SPEF came out byte for byte as in the working build. The
partitions' release runs took 18 and 23 minutes on 7 and 8 threads, the
tops' 1 hour 39 minutes side by side on 7 and 8:

==================  ==========  =========  =========  ==============================
Level               Setup SS    Hold       Power      Verdict
==================  ==========  =========  =========  ==============================
mogote_chan         +106.1 ps   +3.7 ps    5.37 mW    SIGNOFF PASS, 28 items
mogote_chan_grade2  +71.1 ps    +2.9 ps    5.81 mW    SIGNOFF PASS, 28 items
mogote_tag_v1_4     +11.6 ps    +8.5 ps    103.20 mW  SIGNOFF PASS, 30 items
mogote_tag_grade2   +20.7 ps    +6.5 ps    107.64 mW  SIGNOFF PASS, 30 items
==================  ==========  =========  =========  ==============================

Nothing was pending, and both tops' 17 recorded figures matched. The
verdict lines are in runs/release_1_4.txt.

Its ``make checks`` passed 32 of 34 own checks. Grade 2's clock skew
(88.8 ps, Own checks above) failed again, and so did the read-back of
grade 2's hand-off views: the Liberty view gives ``m_axi_bvalid`` 6.35 ps
less setup slack at SS than the netlist (394.69 against 401.04 ps), over
the check's 5 ps. The view is the pessimistic side, and the cause was not
looked into.
