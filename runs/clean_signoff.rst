Clean build and sign-off of both levels
=======================================

Both levels were built from an empty build folder in a fresh clone of
commit 55c2644 and signed off with ``make signoff``. That target builds the
partition to GDS with its views, the top on them, the hand-off views of both
levels, and then runs both levels' whole sign-off side by side (6 threads
each) and the project's own checks. The release runs
(``signoff run --release``, 3 threads each) ran beside them on the same
clone and build folder.

Stages
------

The layouts came out byte for byte equal to those built in the working
folder: the final DEF, netlist and GDS of both levels have the same SHA-256
(top ``f024f943…``, ``d7b78151…``, ``4fd990f5…``; partition ``5bad855d…``,
``bb8b8dd2…``, ``0c357e65…``).

=====================================  =========  =========
Stage (wall time)                      Partition  Top
=====================================  =========  =========
synthesis                              3 s        5 s
floorplan, scan, grid                  2 s        4 s
placement, stitch, legalization        9 s        16 s
clock tree                             2 s        9 s
repair                                 24 s       66 s
global route                           20 s       53 s
detailed route                         9 s        31 s
ECO                                    27 s       46 s
fill, final files, GDS                 17 s       50 s
views and hand-off views               24 s       17 s
whole sign-off, side by side           18 min     77 min
release run, beside the above          30 min     93 min
=====================================  =========  =========

The build took 7.4 minutes from the empty folder to the hand-off views of
both levels, and the whole ``make signoff`` 89 minutes (exit 0 after
5,354 s), of which 5 minutes were the project's own checks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mogote_chan: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mogote_tag: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release: SIGNOFF PASS mogote_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS mogote_tag: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both whole runs passed ``goals`` (the outlines, 9,681.8 and 113,953 um²,
within the frozen RTL's goals) and ``record`` (17 of 17 figures within 2%
of ``runs/signoff.csv``). Every check of ``make checks`` passed, among them
``check-latency`` (XOFF 3 link clocks, trigger 4 core cycles) and
``check-handoff`` (port slack of the top's views within 3.66 ps of the
netlist's). The release runs' check lines are kept in
``runs/release_1_0.txt``. The main figures:

==================================  ====================  ====================
Figure                              Partition             Top
==================================  ====================  ====================
setup slack, SS, func / shift       +106.1 / +443.4 ps    +18.0 / +283.4 ps
hold slack, FF                      +3.7 ps               +6.2 ps
power at the workload, TT           5.37 mW               102.85 mW
static IR drop, worst rail          0.18%                 0.90%
coverage, lines / branches          100% / 99.0%          99.6% / 99.3%
mutants caught, all / control       93.3% / 85%           100% / 100%
hold cells (make check-hold)        5.76%                 2.37%
==================================  ====================  ====================

Where the margin is
-------------------

The worst paths of the top's final layout, read from the flow's own timing
of the same files (``report_checks`` on ``final.odb`` with ``final.spef``,
one corner a session, as sign-off does). Sign-off's own figures are within
a few picoseconds of these.

=============================================  ========  =========================================
Path (SS, ``func``, setup)                     Slack     What limits it
=============================================  ========  =========================================
``m_axi_awready`` to ``u_drain.w_granted[1]``  +21.6 ps  the host's input budget (612 ps of the
                                                         941 ps period), then seven gates in SLVT
``m_axi_wready`` to ``u_drain.rd_req``         +27.8 ps  the same budget, and the buffer tree that
                                                         carries ``m_axi_wready`` to the drain
``m_axi_wready`` to ``u_drain.high_data[60]``  +29.9 ps  the same budget and fan-out tree
=============================================  ========  =========================================

==============================================  =========  =========================================
Path (SS, ``shift``, setup)                     Slack      What limits it
==============================================  =========  =========================================
``rst_core_n`` to ``u_reset.u_core_sync.meta``  +293.6 ps  wire: 168 ps of buffers from the east
                                                           pin to the reset block, against the
                                                           500 ps maximum delay
``rst_cfg_n`` to ``u_reset.u_cfg_sync.meta``    +435.5 ps  the same maximum delay, with a short wire
``rst_lnk0_n`` to ``u_chan0``                   +577.2 ps  the 1,000 ps maximum delay, of which the
                                                           top has half
==============================================  =========  =========================================

The first scan path in ``shift`` (``u_chan3`` to ``scan_out[15]``, across
the die through 20 buffers) has 5.4 ns of slack at the 10 ns scan clock.
No SRAM path is among the worst three. Every path through an SRAM is an
estimate, since its view is typical only (derated by 10%).

===================================================  =======  =====================================
Path (FF, hold, both modes)                          Slack    What limits it
===================================================  =======  =====================================
``u_packer.row_words[4]`` QN to ``row_words[3]`` SI  +6.4 ps  a scan hop with 0.1 ps of wire: 26 ps
                                                              of clock-to-QN against 10 ps of hold
                                                              uncertainty, 6.7 ps of hold time and
                                                              3 ps of skew left after CRPR
``u_packer.row_words[3]`` QN to ``row_words[0]`` SI  +8.8 ps  the same hop type
``u_packer.row_words[0]`` QN to ``row_words[1]`` SI  +9.1 ps  the same hop type
===================================================  =======  =====================================

After CRPR these hops see almost no skew, so their slack is the flop's own
clock-to-QN less the hold uncertainty and hold time. That is the floor of
every scan hop at FF, and the repair left these at it. The host's inputs,
which may change 40 ps after the edge, are not among the worst three at FF.

What failed or was left out
---------------------------

Nothing failed. The whole runs ran in a clone outside the project's usual
folder, where the specification's lock is not found, so their ``lock`` item
is N/A. The release runs ran from a second
clone of the same commit, beside the lock, sharing the first clone's build
folder, and compared the lock (``lock``, 2 of 2 passed). A first start of
the release runs from the first clone was stopped after a minute for that
reason and started again. The release runs took 3 threads each beside the
whole runs' 6, so their times are longer than alone. CI (``.ci/run``, empty
``HOME``) passed 8 of 8 on a fresh clone of commit 6c1e398, which differs
from 55c2644 only in documents.

Second clean build (commit e6bb4ca)
-----------------------------------

The commits after 55c2644 add the flush check, widen the hand-off
read-back and change documents, and change no input of either sign-off.
``make signoff`` was run again on commit e6bb4ca in a fresh clone beside
the specification's lock, with an empty build folder, so that the whole
runs compare the lock too. It ended with exit 0 after 1:19:46 (wall clock,
peak memory 14.7 GB).

.. code-block:: text

   SIGNOFF PASS mogote_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mogote_tag: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEF, netlist and GDS of both levels have the same SHA-256 as in
the build of 55c2644 above, and each run's figure line is the same (top:
setup +17.97 ps, hold +6.18 ps, 102.85 mW; partition: +106.09 ps,
+3.67 ps, 5.37 mW). Every check of ``make checks`` passed, the flush
check (no miss in 57 flushes and 80 core reset releases) and the hand-off
read-back over every port (within 3.66 ps at the top, 0.31 ps at the
partition) among them. The release runs, repeated on this commit and build
(6 threads each, side by side, after the whole runs), both ended
``SIGNOFF PASS`` with nothing pending, in 21 and 66 minutes; their check
lines are in ``runs/release_1_0_e6bb4ca.txt``.
