Directed tests for the surviving mutants
========================================

The top's whole run on the signed-off files (``build/signoff/mogote_tag_pass``)
caught 27 of its 30 drawn mutants and 18 of its 20 control mutants, and five
survived. The partition's run (``build/signoff/mogote_chan``) had five
survivors of its own. We traced each of the ten through the RTL. The five at
the top each showed a real gap in the bench, and each now has a directed
test that fails on it. The five in the partition change nothing that the
top's ports or registers show in zero-delay simulation, and the reasons are
given below. No RTL was changed.

Top survivors
-------------

**3, lock loss pulse** (``chan_event_sync.sv:37``, ``u_chan0``). With
``!core_run`` inverted, ``ev_lock_loss`` is forced low while the core side
runs, so a lock loss on channel 0 is never counted. The lock run made
channels 1 to 3 lose lock but never channel 0, which it only checked for
``LOCK_LOSSES0 == 0``. Link 0 now loses lock with four bad CRC at the end of
that run and relocks, and ``LOCK_LOSSES0`` must read 1.

**15, bad-frame run count** (``chan_frame_lock.sv:52``, ``u_chan3``). The
constant that clears ``bad_run`` when the second candidate frame locks the
channel becomes 2. The channel then locks with a run of two bad frames
already counted, so two bad frames right after a relock unlock it again.
The bench's bad frames all came long after a lock. Link 3 now loses lock,
relocks on the next two frames and sends two bad CRC at once after them.
It must stay locked, with ``LOCK_LOSSES3`` at 2 and ``BAD_FRAMES3`` at 10.

**108, hunting condition** (``chan_frame_lock.sv:63``, ``u_chan0``). With
``!next_locked && !next_checking`` stuck at 1, a locked channel takes word 0
only when it carries the sync word. A frame with a corrupted sync word is
then skipped whole instead of being judged bad. Only link 1 had such a
frame. Link 0 now gets one between its bad CRC frames, and
``BAD_FRAMES0`` must count it. The mutant also shows as a delta record
behind the skipped frame in the window.

**16, core run after core reset** (``chan_fifo_reset.sv:92``, ``u_chan3``).
With ``core_run`` set during core reset, the core side's flag is still high
in the first cycle after the partition's ``core_rst_n`` rises, before the
handshake's request clears it. Lock is kept over a core reset, so
``sts_locked`` pulses high for that cycle, and ``LOCKED`` and then
``TAKING_PART`` in ``STATUS`` show the pulse a cycle apart. In every other
cycle the core side is held by ``core_rst_n`` or by the request. The
specification keeps ``sts_locked`` low until the handshake ends. Each of the
six core resets of the resets run's sweep now reads ``STATUS`` six or seven
core cycles after ``rst_core_n`` rises, and ``LOCKED`` and ``TAKING_PART``
must be 0 for every channel. In that run the handshakes ended 15 or 16 core
cycles after the release, so the read has about eight cycles of margin. The
sweep's offsets move the read between the phases of ``clk_cfg``, so it
meets one pulse or the other, and both fields are checked.

**97, response queue write** (``tag_drain.sv:303``). With ``plan`` stuck at
1 as its write enable, ``b_queue`` takes ``plan_rows`` in every cycle at its
write index. That slot is free unless four bursts wait for their responses,
the drain's limit, and then it is the oldest one, whose response moves
``HOST_HEAD`` by the wrong number of rows. The host model answered within
three to eight cycles, and no run filled the queue at a moment when the
next plan differed from the oldest burst. The model now has a least
response delay (``b_delay_min``) and records the most bursts that waited
at once. The host run ends with a window drained at 120 to 140 cycles a
response, which must pass the window check, and at least four bursts must
have waited together. On the mutant the window never drained:

.. code-block:: text

   ERROR 4225.1 ns: window not drained after 2000 ns (STATUS 0000ff03)
   ERROR 4275.9 ns: the drain delivered 90 rows, WIN_ROWS says 98

Every new test was first run on the RTL, where each run passes, and then on
the mutants. A mutant is on in only one instance, so each test uses the
channel that its mutant sits in.

Results
-------

=========================  ====================  ====================  ====================
Level                      Draw                  Before                After
=========================  ====================  ====================  ====================
top                        all                   27 of 30 (90%)        30 of 30 (100%)
top                        control               18 of 20 (90%)        20 of 20 (100%)
partition                  all                   28 of 30 (93.3%)      28 of 30 (93.3%)
partition                  control               17 of 20 (85%)        17 of 20 (85%)
=========================  ====================  ====================  ====================

The before column is from ``build/signoff/mogote_tag_pass`` and
``build/signoff/mogote_chan``, the after column from ``signoff run ... -j 4
--only mutants`` into ``build/signoff/h_mut_tag`` and
``build/signoff/h_mut_chan``. Both draws held the same mutants as before.
The catching runs were:

.. code-block:: text

   3    test=lock    LOCK_LOSSES0 after its lock loss reads 0, expected 1
   15   test=lock    LOCK_LOSSES3 after two bad frames behind a relock reads 3, expected 2
   16   test=resets  LOCKED 1000 TAKING_PART 1000 right after rst_core_n, before the FIFO handshake ended
   97   test=host    window not drained after 2000 ns (STATUS 0000ff03)
   108  test=lock    BAD_FRAMES0 reads 7, expected 8

With no mutant, ``--only lock,design,bench,coverage,gatesim`` passed every
run (``build/signoff/h_bench``), gatesim on the synthesized and final
netlists that ``build/mogote_tag`` held at the time. Coverage stayed at
99.6% of lines and 99.3% of branches. The runs' simulated time grew from
33.4 to 34.5 us, in the lock, host and resets runs, and the bench's
simulation time stayed at 1.5 s. ``make check-latency``, which binds its
probe into the same runs, passed on all eleven.

What still survives
-------------------

The partition's five survivors stay in sign-off's figures, each for the
reason below. None of them can fail a run of the top's bench, which sees
only the top's ports. One of them, 27, breaks a rule of the partition's own
ports, and a check of our own now catches it (below). The other four
change nothing at the partition's ports in zero-delay simulation, or only
what the interface leaves free.

**13**, ``u_fifo.g_entry[5]``'s clock gate on the inverted link clock
(``clk_gate.sv:9``). Entry 5 then loads on the falling edge of ``clk_lnk``,
half a cycle early. Its data and enable come from rising-edge flops, so it
loads the same value. The core side reads an entry only once the
synchronized write pointer has passed it (``chan_frame_fifo.sv:164-165``),
which is at least three cycles after the store. Only a timed netlist could
tell the two apart.

**27**, backlog while ``core_run`` is low (``chan_frame_fifo.sv:168``). The
top reads ``sts_backlog`` only through ``backlog_other``
(``tag_merge.sv:232``), which is masked by ``taking_part``. ``core_run``
falls only in a FIFO handshake. A link reset starts the handshake by
setting ``lnk_req`` in the same link cycle that clears ``locked``
(``chan_fifo_reset.sv:53``, ``chan_frame_lock.sv:79``). Both cross through
equal synchronizers, so ``sts_locked`` (``mogote_chan.sv:196``) falls a
cycle before the false backlog rises, and in the merge ``taking_part`` is
low by the cycle in which its sampled backlog rises. A core reset holds the merge in
reset, and ``sts_locked`` stays low until ``core_run`` rises again. With
real synchronizers the two crossings could resolve a cycle apart, which
zero-delay simulation cannot show.

A later pass put a test on 27. The specification's handshake has the core
side stop reading and clear its read pointer, so a flushed FIFO is not at
the mark as the core side sees it, and the specification and the interface
now say that the partition reports no backlog until it reads again, as the
RTL did. The first test was an assertion in the bench on each partition's
``sts_backlog`` during a link reset. It failed the mutant in the resets
run, but sign-off's design item refused it:

.. code-block:: text

   fail bench/inside: 8 places where the bench reaches inside the design: tb/mogote_tb.sv:299 dut.u_chan3, ...

So the bench was put back as it was, and the same rule became ``make
check-flush`` (doc/checks.rst, Backlog during a flush): the bench's eleven
runs with a probe bound into every ``mogote_chan`` instance that reads only
its ports. On the RTL it judged 57 flushes with no miss. On a copy of the RTL
with this mutant (``make case-flush``) it fails, with the backlog at 1 in 8
of the 9 link resets of the resets run and unknown at power-up in every run:

.. code-block:: text

   ERROR 331.4 ns: mogote_tb.dut.u_chan2.u_flush_probe: sts_backlog 1 while the frame FIFO is flushed by a link reset
   check-flush mogote_tag: backlog_during_flush_cycles 129, flushes_after_power_up 13, ...  FAIL

Sign-off's mutation check still counts 27 as a survivor, since its bench
cannot hold the probe, so its figures stay at 28 of 30 and 17 of 20.

**96**, ``settle[1]`` stuck at 1 (``chan_fifo_reset.sv:77``). The link side
then drops its request one link cycle after ``lnk_clear`` instead of three.
The request crosses through the same two core flops as the cleared write
pointer and drops a link cycle after it, so the core side still sees the
cleared pointer before it runs. The only change at the ports is a handshake
two link cycles shorter, and the specification gives only its upper bound
of 24 cycles. The settle count is margin for metastable crossings. Even if
either crossing resolved a core cycle late, the core side sets ``core_run``
only in the cycle after it sees the request drop, by which the cleared
pointer has crossed, so we found no rule of the ports that the mutant
breaks. A test would have to fix the handshake's length, which the
specification leaves free below its bound.

**100**, overflow while the link side is stopped
(``chan_frame_fifo.sv:107``). The link side stops only in a FIFO handshake.
After a link reset the channel is unlocked, so nothing is delivered, until
both pointers are clear. After a core reset a false overflow can toggle the
event, but ``lnk_clear`` then forces the toggle to 0
(``chan_event_sync.sv:20``), and the core side ignores the event while
``core_rst_n`` or ``core_run`` is low (``chan_event_sync.sv:37``). That lasts
until after ``lnk_clear`` has ended, so ``OVERFLOWS`` never counts it.
From the end of ``lnk_clear`` until the link side runs again, both pointers
are clear, so the FIFO is not full and no false overflow can come after the
clear.

**108**, the record register's gate enabled whenever the output is free
(``chan_rec_out.sv:57``). The register then loads while no record is valid,
and ``rec_valid`` stays low in the next cycle. The top's queue stores
``rec_data`` only on a push, ``rec_valid && rec_ready``
(``tag_queue.sv:29`` and ``78``), and its copy of the head tag
(``tag_queue.sv:61-66``) is used by the pick only behind a valid head. The
mutant costs power alone.

What failed or went unchecked
-----------------------------

The late-response phase first went in the middle of the host run, before the
phase that writes ``HOST_SIZE`` 0. The host run then failed on a check that
was already there:

.. code-block:: text

   ERROR 2065.0 ns host port: drain wrote the row at offset 000001c0, the one before HOST_TAIL

A write of ``HOST_SIZE`` restarts the host buffer (``HOST_HEAD`` and the
issue row go to 0) while bursts are still open, and their responses then
move ``HOST_HEAD`` from 0. The host took rows 0 to 7 as written while their
burst was still on the bus, and moved ``HOST_TAIL`` past them. The new phase
had only moved the timing. In the signed-off order the restart also comes
with two bursts open (seen with a probe of our own, not committed), the
host port's checks do not trip in that timing, and the window of that phase
is cut by the core reset that follows, not checked. The new phase now runs
last in the host run, and the restart with open bursts stays a weakness. Neither the specification nor the interface
description says what a ``HOST_SIZE`` write does to bursts in flight.

The check that ``STATUS`` is clear after a core reset depends on the cycle
of the read, which we set from this run's timing. A design change that
lengthens the reset path by a few cycles would move the pulse away from the
read, and the mutant could survive again without any run failing. A later
pass added the rule to ``make check-flush``: its probe judges the
partitions' ``sts_locked`` in each of the first 6 core cycles after their
``rst_core_n`` rises, and on a copy of the RTL with this mutant in every
partition (``make case-flush-lock``) it found ``sts_locked`` high in the 3rd
cycle after each core reset of the resets run. That check is the project's
own and stands outside sign-off's mutation check.

For the directed tests of the top's survivors, the rest of the whole
sign-off was not run on the new bench; the clean build of commit 55c2644
(runs/clean_signoff.rst) later ran all of it. One comment
in the lock run was reworded after the mutation runs, and the bench and
gatesim were run again after it. The partition's five survivors were traced,
not proved. The top's whole run with ``--record`` was not repeated, so
``runs/signoff.csv`` and the README's figures still give 90% and 90%.
