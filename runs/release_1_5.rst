Release 1.5: the trace tail within its bound again
==================================================

Release 1.5 brings the tail of a trace back within the quiet time + 512
core cycles of the last frame at the pins, in both tops, while keeping the
order that release 1.4 mended. The partition gains one output, a pulse for
each frame that reaches its frame FIFO, so both partitions and both tops
were laid out again. The RTL of grade 1 is release 1.4's with
``v1_5/rtl.patch`` (``make v1_5-source``), and grade 2's ``tag_merge`` and
``tag_datapath`` in ``grade2/rtl`` carry the same change. Grade 1's top is
the new level ``mogote_tag_v1_5``.

The fault
---------

Release 1.4 counted its quiet time from the last record that reached a
channel queue. When the links stop while a partition holds records behind
a full queue, the partition pushes them one by one after the quiet time.
Each push restarted the count, and a pushed record was no tail record, so
each held record waited another whole quiet time. A lowest head that was
not a tail record also stopped the merge while other channels still held
tail records. With three channels carrying tags above a fourth channel's
last tag, each holding k records, the last record was merged 7.0, 10.0 and
13.0 quiet times after the last frame for k of 5 to 6, 7 to 8 and 9, against
release 1.4's own bound of six quiet times + 512 and release 1.3's figure of
one quiet time + 512. The plain stop with one link 2 to 5 slots early took
about two quiet times.

The cause underneath is that the merge knew a record's age only from when
it reached its queue, and a record can wait behind a full queue for any
length of time.

The mend
--------

The quiet time now counts from the frames at the FIFOs (specification,
Frame FIFO and XOFF, and Tail). Each partition pulses ``ev_frame`` for one
core cycle when its synchronized write pointer moves, a register after the
synchronizer, within eight core cycles of the pointer's move. An active
cycle is one in which an enabled channel pulses ``ev_frame``, a channel's
``CHAN_EN`` bit rises, or a taking-part channel reports backlog. Pushes no
longer count. Once the merge is quiet, every record in the block reached
its FIFO before the last active cycle, so every head may pass the silent
channels, and the held records follow one a cycle. The tail bits stay for
the records that are still queued when a frame comes again.

The ``CHAN_EN`` term came from the merge models. A frame whose pulse comes
while its channel is disabled makes no cycle active, but the partition
decides to keep or discard it a cycle or two later, with its own copy of
``cfg_enable``. If the enable rises in between, the kept record is older
than the quiet count shows. Counting the rise closes that window.

In ``tag_merge`` the pulses are registered with the enables, and the
change is the activity term alone: ``|(ev_frame & enable)``, the enable's
rise and the backlog of taking-part channels, in place of the pushes and
the backlog. No path of the pick changed.

The argument for the order is the one release 1.4 gave, with the age taken
at the FIFO: a record that passes a silent channel reached its FIFO before
an active cycle a quiet time earlier, and the silent channel's next record
reaches the pins no earlier than 48 cycles before the pass.

Merge models
------------

The message model now has frames that reach a FIFO one or two scaled cycles
after the pins, pushes only after the FIFO, the pulse as the active cycle,
and a scripted tags-apart scenario in which two channels each hold three
records above a low channel that goes silent. The bound is an invariant on
a time counter. ``make model`` ran every run as expected:

- ``merge_messages_tags_apart`` passes with the drain allowance of Q + 10
  scaled cycles, and ``merge_messages_drain_bound`` fails at Q + 9;
- ``merge_messages_tags_apart_previous_rule``, release 1.4's rule, fails the
  bound (it needs Q + 22);
- frames that do not count (backlog alone), no +64 margin, any head past a
  silent channel after a frame comes again, no 16-cycle silent run, each
  fail on order, and no tail rule fails the bound.

The run lines and state counts are in the merge model notes, which the
models' own commit states; the ``CHAN_EN`` rise term and its wrong variant
are in the same notes.

Tests
-----

``v1_5/tb.patch`` adds ``tail_bound`` to the join run, after release 1.3's
tail test. It opens a long window, drives four channels at line rate and
stops the links in 15 cases: the tags-apart stop for k of 5 to 9 at
``STALL_LIMIT`` 4,096 and 5,267 and for k of 7 at 2,000, with the low
channel and the order of the ranges turning from case to case, and the
plain stop with each link in turn 2 to 5 slots early. It writes ``CLOSE`` so
that it takes effect at or before the bound, the last frame's word 3 at the
pins + ``max(STALL_LIMIT, 4096)`` + 512 core cycles, and fails a case whose
write came too late. Each case checks that every frame sent is in the
window, in order, with ``ORDER_FAULT`` clear, no discard, no stall and no
``pcsN_xoff``.

On release 1.4 it fails all 15 cases at both grades, on the missing frames
alone:

.. code-block:: text

   ERROR 143143.3 ns: tail bound case 1 (tags apart, k 6, STALL_LIMIT 4096, channel 2 low to
   T = 00000100007d, channel 0 T+7 to T+12, channel 1 T+13 to T+18, channel 3 T+1 to T+6): 16 frames are
   not in the window closed 4608 core cycles after the last frame, ...
   166194.7 ns: tail bound case 1 (...): FAIL, MERGED read 432 of 432 records 29221 core cycles
   (7.0 quiet times) after the last frame
   ERROR 586996.2 ns: tail bound case 12 (plain stop, link 1 3 slots early, STALL_LIMIT 5267, ...):
   5 frames are not in the window closed 5779 core cycles after the last frame, ...
   ERROR 614011.9 ns: tail bound: FAIL in 15 of 15 cases

On release 1.5 every case passes at both grades. Moving the close earlier
in scratch copies of the test, release 1.5's tail was in the window from
the quiet time + 150 cycles at both grades, and every case failed at + 110,
so the test reaches the tail and the release meets the bound with about
360 cycles to spare. The join run went from about 1.2 to about 2 s in our
simulator. These runs were made before the ``CHAN_EN`` term went in; the
sign-off runs below ran the bench on the final RTL.

``tests/grade2/merge_tb.sv`` drives ``ev_frame`` from its partition models,
a cycle after a frame enters a model FIFO, and the grade's unit benches
pass (ring, drain, merge). ``make skew-probe`` gives 28 and 28 link cycles
at grade 1 and 27 and 30 at grade 2, as before, and its cases fail as they
must.

Layout
------

The partition's new pulse is eight flops and a compare. Both partitions and
both tops were laid out again, from their RTL, with the floorplans, grids,
clock and scan plans of release 1.4:

===================  ===========  ===========  ==========  ===================
Level                Setup SS     Hold FF      Router      Flat setup / hold
===================  ===========  ===========  ==========  ===================
mogote_chan          +103.8 ps    +5.6 ps      0 / 0
mogote_chan_grade2   +65.9 ps     +5.4 ps      0 / 0
mogote_tag_v1_5      +30.4 ps     +9.4 ps      0 / 0       +26.3 / +5.6 ps
mogote_tag_grade2    +18.6 ps     +5.8 ps      0 / 0       +12.5 / +5.4 ps
===================  ===========  ===========  ==========  ===================

The figures are the flow's final reports and ``make check-flat``.

The first grade 2 top with the ``CHAN_EN`` term missed flat hold in shift
mode by 9.4 ps at FF (and 2.2 ps at TT), from ``scan_in[3]`` through the
top's port buffer into ``u_chan0``. The partitions' timing views carry no
scan arcs, so the top's own timing ends that path untimed at the
partition's pin (``report_checks -from scan_in[3]`` finds no path), and so
does sign-off, which reads the same views. Release 1.4's layouts passed it
by the wire they happened to have, which is also why the earlier mend, a
scan input budget 12 ps earlier, never touched it. The repair stage and
each ECO pass now hold those paths with a minimum delay
(``flow/mogote_tag/scan_hold.tcl``): the early clock arrival at the
partition's ``clk_core`` pin plus the partition's latency from its FF view
(119.6 ps), with 10 ps to spare. On the final grade 2 top the bound came to
242 to 249 ps, and flat hold in shift mode reads +5.4 ps at FF and +11.6 ps
at TT; grade 1 reads +5.6 and +13.0 ps. The partitions' stages ran again
with the changed scripts and gave the same final DEF, netlist and GDS byte
for byte.

Sign-off then read grade 2's top 3.5 ps short of setup at SS, from
``m_axi_wready`` through the port buffer and two hold buffers (35 ps, put
there for hold in shift mode at FF) into ``u_drain.w_open[1]``, where the
flow's own timing had +12.5 ps at worst. Sign-off counts the input budget
from yet another register (``u_drain.entry_data1[157]``, clock at 422 ps).
Grade 2's flow now repairs its host inputs, as it did its host outputs,
against budgets 25 ps tighter than the constraints
(``flow/mogote_tag/host_ports.sdc``). The last layout's own timing reads
+18.6 ps at SS, flat timing +12.5 ps, and its tree gives 79.2 ps of skew at
SS, under the 80 ps limit by 0.8 ps.

Grade 2's misses of release 1.4
-------------------------------

Both own-check misses of release 1.4's grade 2 top pass on the new layout.
Their causes, found on release 1.4's databases of the clean build:

- Clock skew, 88.8 ps at SS. The tree stage estimates every clock wire as
  M5, while the tree builder's wide rule puts the upper half of the tree on
  M6 and M7, which extract at 0.117 fF/um against the estimate's 0.172. Each
  branch therefore came 22 to 95 ps earlier routed than estimated, the
  deepest ungated branch (2,255 drain, ring, counter and reset registers,
  nine buffers deep) the most; that is the early end on both layouts. On
  top of that, the tree stage had moved channel 2's slot 0 queue gate
  (ICGx1) 24.9 um from its root buffer, and its 516 registers came about
  30 ps after the others. Without that group the skew would have been
  59.1 ps. The first cause is systematic: the new layout's estimate was
  20.2 ps and its routed skew 62.0 ps, and the final one reads 79.2 ps, so
  0.8 ps of margin is left. The second depends on placement; every queue gate
  of the new layout is within 2.5 um of its root.
- Hand-off read-back, ``m_axi_bvalid`` 6.35 ps pessimistic in the Liberty
  view. The path has one endpoint, no clock gate and no table effect: the
  offset stays 6.3 ps (rise) and 6.9 ps (fall) over port and clock
  transitions of 0 to 80 ps, with ideal clocks too, and scales with the
  derate. The view writer timed the data path 6 ps longer than the netlist
  session; which stage carries it was not found. It hit two of 62 ports
  on release 1.4 and none on the new views.

Neither cause got a guard in the flow. ``make check-clocks`` and ``make
check-handoff`` judge both on every signed-off layout.

Own checks
----------

``make checks`` on the working build, every level: all pass. The grade 2
top reads skew 79.2 ps at SS (grade 1: 56.8 ps) and hand-off within
1.18 ps (grade 1: 3.92 ps). Over this release's four grade 2 layouts the
routed skew read 62.0, 71.9, 72.4 and 79.2 ps, each under the limit, which
is the systematic part of release 1.4's miss at work.

Sign-off
--------

The partitions' whole runs with ``--record`` on the working build both
ended SIGNOFF PASS, 27 items each (levels and record do not apply to a run
that records): setup +120.2 and +79.9 ps, hold +4.6 and +4.2 ps. Their
mutants caught the same share as release 1.4's (28 of 30, and 17 and 18 of
20), with the same survivors; none was drawn in the new pulse. The tops'
figures were recorded with ``--only`` on the checks that carry them (bench,
size, placement, power, slack, constrained, exceptions, and routing at
grade 1). Grade 2's routing was left out to save an hour, so its recorded
wire length stays release 1.4's; the new layout's routed length, summed
from its database, was 0.7% under release 1.4's by the same sum, within
the record's 2%.

Clean build and release runs
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` started on commit 044bd8b in a
fresh clone beside the lock, with an empty build folder. Commit e6ba51d,
which adds only the tops' rows of ``runs/signoff.csv``, was fast-forwarded
into the clone as the tops' runs began, after the partitions' runs had
passed; no input of the build or of any other check changed. The rebuild
reproduced every level's final DEF, netlist, GDS and SPEF byte for byte as
in the working build, so the recorded figures are of the same files.

===================  ===========  ==========  ===========  ==========================
Level                Setup SS     Hold        Power        Verdict
===================  ===========  ==========  ===========  ==========================
mogote_chan          +120.2 ps    +4.6 ps     5.39 mW      SIGNOFF PASS, 28 items
mogote_chan_grade2   +79.9 ps     +4.2 ps     5.77 mW      SIGNOFF PASS, 28 items
mogote_tag_v1_5      +17.6 ps     +9.3 ps     103.02 mW    SIGNOFF PASS, 30 items
mogote_tag_grade2    +6.4 ps      +5.7 ps     107.54 mW    SIGNOFF PASS, 30 items
===================  ===========  ==========  ===========  ==========================

Nothing was pending, and every recorded figure matched (17 of 17 at each
top). The verdict lines are in ``release_1_5.txt``. Grade 2's top reads
+6.4 ps of setup at SS in sign-off, where its own final timing read
+18.6 ps; the worst path is again a host port's. The same run's ``make checks`` passed
34 of 34 own checks on the four levels, and ``make signoff`` exited 0.
