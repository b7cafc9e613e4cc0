Release 1.1: functional ECO on the routed 1.0 top
=================================================

Release 1.1 refuses a write of ``HOST_BASE_LO``, ``HOST_BASE_HI`` or
``HOST_SIZE`` outside idle (specification, Host buffer and drain), and
``WIN_STATE`` reads open from the cycle after a trigger fires, and the drain
plans no burst during a register reset. The change is ``eco/rtl.patch``, in
``tag_regs`` and ``tag_drain`` with two new connections in ``mogote_tag``.
It was made as a functional ECO on the 1.0 top's final database, which make
still builds as before, and the partition was not touched.

Estimate
--------

The patch stage (``make LEVEL=mogote_tag_eco patch``) ran first, on its own,
and its report ``reports/eco_patch.txt`` gave the estimate before the ECO
stage ran on the layout:

.. code-block:: text

   cells added 30
   cells removed 12
   pins moved 7
   nets added 25

That is 19 gates and 11 inverters in, and 12 gates of the old write enables
of the host buffer registers out, all in the register block. No flop is
added, so no chain changes. Every new cell connects only 1.0 cells of the
register block and the trigger, so we expected free sites within a few
microns and no 1.0 cell to move. The goals in
``signoff/mogote_tag_eco.toml`` follow from it with some room: at most 40
cells added and 20 removed, none moved or resized. The rerouted nets were
not estimated before the first run. The first run's ECO stage touched 95
nets and sign-off counted 106 rerouted, so the goal is 150.

First run
---------

The first ECO stage replayed the patch on ``build/mogote_tag/final.odb`` in
5 seconds. One pin of the patch (``_37529_/A2``) sat on a repair buffer's
net in the layout rather than on its synthesis net, and that buffer
(``rebuffer15519``) then drove nothing and was swept, so 13 cells went out.
Legalization moved the 30 new cells by 9 um in all and no 1.0 cell, and the
detailed route ended with 0 markers after one pass (6 spacing markers on M2
in the first iteration).

==================  ==========  ======================
Figure              Estimate    Result (sign-off)
==================  ==========  ======================
Cells added         30          30
Cells removed       12          13
Cells moved         0           0
Cells resized       0           0
Nets rerouted       not made    106 (95 by the stage)
==================  ==========  ======================

Timing of the final files at each corner, from ``reports/final_timing.txt``
of both levels. The new logic is on the paths from the window state and the
trigger into ``clk_cfg`` registers, which have a full core period, so no
worst path changed:

=============  ================  ================
Corner, mode   1.0 setup / hold  ECO setup / hold
=============  ================  ================
SS, func       +21.6 / +21.0 ps  +21.6 / +21.0 ps
SS, shift      +293.6 / +21.0    +293.6 / +21.0
FF, func       +146.2 / +6.4     +146.2 / +6.4
FF, shift      +399.1 / +6.4     +399.1 / +6.4
=============  ================  ================

Sign-off's own figures (whole run of ``signoff/mogote_tag_eco.toml``):
setup +17.95 ps and hold +6.18 ps, against +17.97 ps and +6.18 ps for 1.0.

The first whole run of ``signoff/mogote_tag_eco.toml`` passed every
logic, layout, timing and frozen item, ``equiv`` and ``rtl`` among them, and
failed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on one cause: its
bench was still the 1.0 bench, whose host run writes ``HOST_SIZE`` during a
drain and now gets SLVERR, as intended. ``levels`` failed because no
partition run stood in that build folder. The frozen item:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 275 s
   cells_added 30, cells_removed 13, cells_resized 0, cells_moved 0, nets_rerouted 106
   PASS  goals        9 of 9 items passed

Power in that run read 81.36 mW, without the four partitions, whose power
comes from the partition's own run. It was recorded again with the
partition's run in place (``--only power,levels --record``): 102.85 mW, as
for 1.0.

The final patch
---------------

The first patch (the refusal alone) is the one of the first run. The bench's new run
then found that a register reset in mid-drain let the drain address a burst
outside the host buffer (doc/design_review.rst, H8), and the RTL patch grew
a guard in the drain. Its first form, ``host_size_rows != 0`` in the plan
condition, put five gates of an 18-bit compare in front of the plan's
fan-out and missed setup at SS by 86.5 ps on 13 endpoints
(``u_drain.w_open[1]`` and the burst queue), so it was replaced by the
register reset's own core flag, one flop. The patch stage then gave:

.. code-block:: text

   cells added 16
   cells removed 0
   pins moved 12
   nets added 16

The second patch also reached the 1.0 netlist through other gates, so none
of the 1.0 cells went out this time. Its ECO stage placed the 16 cells in
two passes, since two inverters connect only new cells, which the first
form of the stage refused (``new cell eco8 connects no 1.0 cell``).

==================  =======================  ===========================
Figure              Estimate (patch stage)   Result
==================  =======================  ===========================
Cells added         16                       16
Cells removed       0                        0
Cells moved         0                        0
Cells resized       0                        0
Nets rerouted       not made                 45 by the stage, 46 by sign-off
==================  =======================  ===========================

The final report's worst setup at SS moved from +21.6 ps to +18.8 ps, now on
``u_ring.ring_full``, whose path passes the drain's plan; every other corner
and mode is as before.

What failed on the way
----------------------

The router's netlist update, run on the routed 1.0 database itself against
the patched RTL's netlist, took that netlist whole. Since the synthesis
netlist has no scan, it gave 997 register and port inputs other signals,
tied ``scan_out`` low as in the RTL and changed the kind of 9,622 cells. The
command is now used only between the two synthesis netlists, and the patch
is replayed on the layout by name (doc/flow.rst, Functional ECO).

Clean build
-----------

``make signoff`` ran on commit 5176d4d in a fresh clone beside the
specification's lock, with an empty build folder, and ended with exit 0
after 1:24:43. It rebuilt the partition, the 1.0 top and the ECO top, and
ran their three whole sign-offs side by side on 3, 6 and 6 threads.

.. code-block:: text

   SIGNOFF PASS mogote_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mogote_tag: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mogote_tag_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition's and the 1.0 top's final DEF, netlist and GDS have the
SHA-256 of release 1.0 (``f024f943…``, ``d7b78151…``, ``4fd990f5…`` for the
top). The ECO top's (``115bd2f5…``, ``59d6d068…``, ``a7387192…``) equal
those of the working build. Lines of the ECO's whole run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 259 s
   PASS  bench        20 of 20 items passed, 285 s
   PASS  gatesim      24 of 24 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  slack        36 of 36 items passed, 1846 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   cells_added 16, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 46
   setup/func/SS 0.014654 ns, m_axi_awready to u_drain.w_granted[1]$_SDFF_PP0_/D
   hold/func/FF 0.006177 ns, u_datapath.u_packer.row_words[4]$_SDFF_PP0_/QN to ...

==============  =============  =============
Sign-off        1.0 top        ECO top
==============  =============  =============
Setup, SS       +17.97 ps      +14.65 ps
Setup, FF       +138.4 ps      +137.2 ps
Hold, SS        +20.7 ps       +20.7 ps
Hold, FF        +6.18 ps       +6.18 ps
Power (TT)      102.85 mW      102.85 mW
==============  =============  =============

Both worst setup paths start at ``m_axi_awready`` and end in the drain's
burst queue, whose plan condition now holds the register reset's flag. The
3.3 ps lost there lie within the record's tolerance of 2% of the period
(18.8 ps). Every own check passed on the ECO top, among them the flush
check over the twelve runs (61 flushes, 228 core reset releases) and the
hand-off read-back of its views (within 3.65 ps).

