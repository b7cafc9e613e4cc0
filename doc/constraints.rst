Mogote-TAG timing constraints
=============================

Each level has one SDC for each mode: ``func`` for normal operation and
``shift`` for scan shift. The partition's pair is read by the partition flow
and sign-off, the top's pair by the top flow and sign-off. The flow's own SDC
is the ``func`` one, and every file works before and after the clock tree is
built, because the flow sources it again once ``::clock_tree_built`` is 1.

======================================  =======  ======
File                                    Level    Mode
======================================  =======  ======
``constraints/mogote_chan.func.sdc``    chan     func
``constraints/mogote_chan.shift.sdc``   chan     shift
``constraints/mogote_tag.func.sdc``     top      func
``constraints/mogote_tag.shift.sdc``    top      shift
======================================  =======  ======

Times are in ps and loads in fF, which are the library's units. The periods,
uncertainties, derates and top-level port budgets are the specification's
limits, and sign-off holds the files to them.

Clocks
------

=========  =============================  ========  =============  ============  ======
Clock      Ports                          Period    Setup          Hold          Mode
                                                    uncertainty    uncertainty
=========  =============================  ========  =============  ============  ======
clk_core   ``clk_core``                   941.18    28.24          10            func
clk_cfg    ``clk_cfg`` (top)              1882.36   56.47          10            func
clk_lnk    ``clk_lnk`` (partition)        1000      30             10            func
clk_lnkN   ``clk_lnk0`` .. ``clk_lnk3``   1000      30             10            func
scan_clk   every clock port of the level  10000     300            10            shift
=========  =============================  ========  =============  ============  ======

Setup uncertainty is 3% of each period. ``clk_cfg`` is created as a clock of
its own on its port, with twice the core period and its rising edge at 0 like
``clk_core``. That is exactly how it arrives, since it is divided outside the
block and phase aligned, and it makes the timer treat the paths between the
two as synchronous. We did not use a generated clock because the divider is
outside the block, so there is nothing inside for the timer to trace back to
``clk_core``. A ``clk_core`` to ``clk_cfg`` path gets 941.18 ps, the gap
between a core edge and the next configuration edge, and the reverse path gets
the same. The sign-off configuration declares the two as related clocks.

The link clocks are asynchronous to everything. No clock groups are used
anywhere, and every path between a link clock and ``clk_core`` keeps a bound
(see Crossings).

Derates are 5% early and late on every cell and net. The SRAM
``fakeram_256x128`` has a typical view only, so its cell delays get 10% each
way at every corner, on its library cell.

Port budgets
------------

A budget counts from the mean clock arrival at the level's own registers.
The procedure ``at_mean_arrival`` from sign-off's ``sdc.tcl`` gives ``-clock``
alone before the tree and adds a ``-reference_pin`` at the register nearest
the mean after it. It is called after the clocks, case analysis, drivers and
loads, as it must be. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and clocks by
``BUFx4_ASAP7_75t_R``, and every output carries 10 fF.

In every case the share inside the level is the period less the external
delay and the setup uncertainty.

=====================  ========  ===============  ===============  =======
Top ports              Clock     Input min, max   Output min, max  Inside
=====================  ========  ===============  ===============  =======
``m_axi_``             clk_core  40, 612          0, 612           300.94
``trig_in``            clk_core  0, 470                            442.94
``s_axil_``, ``irq``   clk_cfg   0, 750           0, 750           1075.89
``pcsN_``              clk_lnkN  0, 450           0, 450           520
=====================  ========  ===============  ===============  =======

``irq`` is not in the statement of work's list. It is an output on
``clk_cfg`` next to the register slave, so it takes the ``s_axil_`` budget.
The link clocks have no register at the top, so the ``pcsN_`` budgets count
from the clock edge at the port and the partition's own 450 ps budget
carries the path.

The host inputs are the hard case. They may change 40 ps after the clock
edge, so a capture register whose clock arrives even a few tens of ps after
the mean needs delay on the input path to meet hold. Every buffer added there
also lengthens the setup path, which has only 300.94 ps from the pin to the
register including setup. Those registers should therefore sit close to the
east edge on a balanced branch, so that little hold repair is needed.

Partition to top
~~~~~~~~~~~~~~~~

The split is the one in *Mogote-TAG design plan*, Partition to top: of the
941.18 ps period, a registered partition output gets 300 ps to its pin, the
top gets 540 ps from the pin to its register including setup, 28.24 ps is
uncertainty and the remaining 72.94 ps is the margin for clock OCV and the
difference between the two levels' trees. In the partition's SDC the outside share is
what is left after its own 300 ps and the uncertainty.

=====================================  =========  =====  ==========  =========
Partition ports                        Partition  Top    Margin      SDC delay
=====================================  =========  =====  ==========  =========
``rec_``, ``ev_``, ``sts_`` outputs    300        540    72.94       612.94
``cfg_`` and ``rst_core_n`` inputs     300        540    72.94       612.94
``rec_ready`` input                    500        300    112.94      412.94
=====================================  =========  =====  ==========  =========

For example, 941.18 - 28.24 - 300 = 612.94 ps for a record output.
``rec_ready`` enables the partition's output register directly, so the
partition keeps 500 ps including setup and the top launches it from a
register within 300 ps, which leaves 941.18 - 28.24 - 500 = 412.94 ps as the
input delay and a margin of 112.94 ps. ``rst_core_n`` is already synchronized
by the top and arrives from its retiming register, so it is timed like the
``cfg_`` inputs. Every minimum delay is 0.

The ``pcs_`` ports take the statement of work's 450 ps in and out. They
reach the die edge through the top's wiring alone, and ``clk_lnkN`` reaches
the partition's ``clk_lnk`` pin by wire too, so the PCS launches its data
against the edge at that pin. Their budgets therefore count from the
``clk_lnk`` pin, with no reference pin, and the partition's configuration
says ``against = "pin"`` for them. The link registers are clocked about
211 ps after the pin at SS, so data that may change 0 ps after the edge need
that much delay before those registers. The partition's own hold repair adds
it, and its setup path still has 1000 - 450 ps plus the tree's latency less
the uncertainty and setup. We first counted these ports from the mean of the
link registers like the core ports, and the top then missed hold by 137 ps
at SS on all 644 PCS inputs, where no top cell can be placed to fix it.

The partition's configuration lists these budgets as its own
``[[timing.port]]`` entries, in ns. They are the partition's and not locked.

Scan shift
~~~~~~~~~~

In ``shift``, ``scan_clk`` is created once on all clock ports of the level
and ``scan_en`` is held at 1 by case analysis. Every data port, the scan
ports included, gets 3000 ps outside (30% of the period), which leaves
7000 ps inside, 6700 ps after the 300 ps of uncertainty. In ``func``, ``scan_en`` and ``scan_in`` are held at 0. Note
that the timer keeps the checks at both inputs of a scan flop whatever
``scan_en`` holds, so the paths along the chains are timed on the
functional clocks in ``func`` and the functional paths are timed on
``scan_clk`` in ``shift``. That gives the flow's hold repair the chain paths
in functional mode.

The PCS inputs are the exception at the top in ``shift``. Their registers
are the partitions' link registers, clocked through ``clk_lnkN`` with no
buffer of the top's own and earlier than the mean of the top's ``clk_core``
and ``clk_cfg`` registers (about 385 ps at SS). So their earliest change
counts from ``scan_clk`` at the port, and their latest from 3000 ps after the
latest mean of the loaded corners, rounded up to the picosecond. The window
is then at least as wide as either count alone. ``pcsN_xoff`` is held high
while ``scan_en`` is (specification, Clocks, resets and modes), so it is constant in ``shift``
and counts from the mean like every other output. Before that gate, counted
from the mean, it missed output hold by 15 ps at FF with four hold buffers
already in, and more delay would have broken its 450 ps functional budget.

Resets
------

Every reset pin of the top is asynchronous, and so is ``rst_lnk_n`` of the
partition. Each is bounded by ``set_max_delay -ignore_clock_latency`` from
its port and has its hold check removed, in both modes. The bound is half a
link period (500 ps) at each level. At the top, ``rst_core_n`` and
``rst_cfg_n`` end at the top's synchronizers and each ``rst_lnkN_n`` ends at
its partition's ``rst_lnk_n`` pin, so a link reset gets 500 ps to the pin and
another 500 ps inside the partition to its synchronizer.

Crossings
---------

Every path between ``clk_lnk`` and ``clk_core`` ends at the frame FIFO's read
side or at the first stage of a ``sync_2ff`` (the ``meta`` flop). The
bounds, all with ``-ignore_clock_latency``, are:

- 300 ps to every synchronizer input, in either direction. This covers the
  Gray pointers, the FIFO reset handshake, the event toggles and the lock
  level.
- 941.18 ps, one core period, on every other path from ``clk_lnk`` to
  ``clk_core``, which leaves the FIFO words.

The Gray pointer bus skew must stay under 470 ps. A pointer's bits differ in
path delay by less than the 300 ps bound, and the launching and capturing
registers each add at most the 80 ps of skew allowed in a domain, so the
bits land within 300 + 80 + 80 = 460 ps.

A FIFO word is written a link cycle before its write pointer moves, and the
core side reads it two core cycles after the pointer's first synchronizer
stage captures it, at the earliest. One core period on the word's read path
therefore leaves well over a cycle to spare.

Exceptions
----------

Each exception has its reason in a comment above it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_in``
     - func, both levels
     - Functional mode. The chain ports are timed in shift.
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift, both levels
     - The tester holds it high through the shift, and the scan shift
       simulation asserts it.
   * - ``set_max_delay 500`` and ``set_false_path -hold`` from the reset ports
     - both modes and levels
     - Asynchronous inputs with no launching clock. The bound keeps the wire
       to the synchronizer short.
   * - ``set_max_delay 300`` from either clock to ``*.meta*/D``
     - chan, func
     - Synchronizer inputs. Keeps the Gray bus skew under 470 ps.
   * - ``set_max_delay 941.18`` from ``clk_lnk`` to ``clk_core``
     - chan, func
     - FIFO words, read behind the synchronized write pointer.
   * - ``set_false_path -hold`` between ``clk_lnk`` and ``clk_core``
     - chan, func
     - Asynchronous clocks, so hold has no fixed edge to measure from.
   * - ``set_max_delay 7000`` to ``scan_out``
     - func, both levels
     - The chain ends carry no data in functional mode, and the bound only
       keeps the ports timed, with the 7000 ps that shift leaves inside. It
       is set once a register drives them, after stitching.
   * - ``set_false_path`` from ``rst_cfg_n`` to ``s_axil_bvalid`` and
       ``s_axil_rvalid``
     - top, both modes
     - The register reset takes both valids low through a gate, ahead of
       its synchronizer, as the AXI4-Lite slave must while in reset. The
       pin has no clock.
   * - ``set_false_path -hold`` from one tree to the functional D pins of the
       other
     - chan, shift
     - With one clock on both trees, the paths between them race by up to
       245 ps. ``scan_en`` selects the scan input wherever a flop shifts.

The last one needs care, because it is a false path inside one clock. The
registers of each tree are found from the clock port through the tree
(``get_fanout``), so it follows the layout without naming instances, and it
cuts only the D pins, never the scan inputs. It rests on the scan shift
simulation's assertion that ``scan_en`` stays high through the shift. The
top needs no such exception. Its core and configuration trees are balanced
against each other for the functional mode already, and the link logic is all
inside the partitions.

Sign-off settings
-----------------

The partition's ``[[crossing]]`` entries name the Gray pointers, the FIFO
reset handshake, the event toggles and the lock level as synchronizer
crossings, the FIFO entries as qualified data, and ``rst_lnk_n`` as a reset in
``func``. The top lists ``rst_core_n`` and ``rst_cfg_n`` as resets in
``func``. Each ``rst_lnkN_n`` ends at a partition pin that the partition's
timing view clocks by its link clock, so the top lists those four as scheme
``other``, and the partition's own sign-off checks the synchronizer behind
the pin.

There are no entries for ``shift``. Sign-off does not search a mode in which
every scan enable is held high, which is the case once the scan flops are in,
so an entry there would match nothing and fail. A netlist from before the
scan swap is searched in ``shift`` and shows the resets as unlisted there.

Scan is listed under ``[[inserted]]`` at both levels, with ``scan_en`` held
at 0 and the scan ports taken as rewired after synthesis. The partition
allows ``rec_data[63:62]`` as constant outputs, since it drives the channel
field as 0 and the top fills it in.

What was run
------------

``signoff run --early`` passed lock, sdc, constrained and exceptions (its
verdict is PARTIAL, the best an early run gives) on the partition's placed
and stitched layout (``7_dpl.def``) and on its synthesized netlist. It passed
the same checks on the top's synthesized netlist twice, once with the
partitions as black boxes and once with timing views written from the placed
partition.
``--only crossings,structure`` on the placed partition passed every entry.
``--only crossings`` on an unplaced DEF of the top's synthesized netlist
passed the ``func`` entries. That netlist has no scan flops yet, so its
``shift`` mode was searched and showed the six resets as unlisted. The
placed partition, which has its scan flops, was not searched in ``shift``,
and the top's layout is expected to behave the same.

The runs above were made before any layout was routed. Slack, clock
latencies, the reference pins after the tree and what each port delay then
counts from were judged later, on the routed layouts, by the whole and
release sign-off runs of every level (the README's targets tables, and the
run records in runs/).
