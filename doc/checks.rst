Mogote-TAG target checks
========================

Sign-off judges timing, layout, equivalence and the bench, but several of
the specification's targets lie outside what it measures: the hold buffer
budget, the SLVT share, clock tree skew and insertion, the Gray pointer bus
skew, the floorplan figures, timing across the hierarchy, scan shift, the
state of the outputs after reset, two latencies and one rule of the
partition's ports that the testbench cannot see from the top's. We check these with
short scripts of our own. Each check is a make target in ``scripts/checks.mk``, and ``make
checks`` runs every one of them for the partition and for release 1.5's
grade 1 top (``LEVEL=mogote_tag_v1_5``). That top is judged by the top's
limits (``CHECK_RULES``), and its four-state, latency and flush benches
read release 1.5's copy under ``build/v1_5/src``. The two levels of speed
grade 2 follow, which are described under Speed grade 2.
None of the checks repeats a check that sign-off makes.

Every check prints one line that ends in ``PASS`` or ``FAIL`` with the
figure nearest its limit, and writes a short report to
``build/LEVEL/reports/check_NAME.txt`` with every figure, its limit and the
notes on what was read. A check that cannot run fails: a missing file, a
tool that stops, a report line that cannot be parsed or a figure that is
missing all end in ``FAIL``.

Checks
------

==================  ===========  ================================================  ===========================
Target              Levels       Measures                                          Limit
==================  ===========  ================================================  ===========================
``check-hold``      both         hold cell area over logic cell area;              under 8% (partition),
                                 hold WNS at TT in ``func`` and ``shift``          under 10% (top); 0 ps
``check-slvt``      both         SLVT cells over logic cells                       at most 35%
``check-clocks``    both         skew and insertion per clock; at the top,         80 ps; 350 ps (partition),
                                 through the hierarchy, flat                       595 ps (top root); 100 ps
``check-gray``      partition    spread of arrival of each Gray pointer's bits     under 470 ps
                                 at their first synchronizer stages                (442 ps at grade 2)
``check-geometry``  both         utilization, partition shape, channels,           see below
                                 routing layers
``check-flat``      top          flat setup at SS, hold at TT and FF, both modes   0 ps
``check-scan``      both         shift through every chain, ``scan_en`` held       no mismatch
``check-xcheck``    top          control outputs after reset, four-state RTL       none unknown
``check-latency``   top          write at the mark to ``pcsN_xoff`` sampled high;  4 link clocks;
                                 trigger to the window's first row held, in        4 core cycles
                                 every run of the testbench
``check-flush``     top          ``sts_backlog`` of each partition while its       low in every cycle
                                 frame FIFO is flushed by a link reset, and
                                 ``sts_locked`` right after a core reset, in
                                 every run of the testbench
``check-handoff``   both         the hand-off views read back: links, LEF, GDS;    none unresolved;
                                 Liberty port slack against the netlist's          within 5 ps
==================  ===========  ================================================  ===========================

The limits stand in ``scripts/check_verdict.py``, which reads the figures
that each script writes and judges them. A check is run on its own with,
for example, ``make check-hold LEVEL=mogote_tag``.

The slew on clock paths needs a check of its own only where an SDC sets
``set_max_transition -clock_path``. None of the SDCs does, so there is
no clock-path slew check. Sign-off's own clock check holds the slew at the
clock pins.

Inputs
------

The checks read the final files of each level once they exist, and the
placed ones before that.

================  =========================================  ==================================
Variable          Default                                    Read by
================  =========================================  ==================================
``LAYOUT_DEF``    ``build/LEVEL/final.def``, else            timing, geometry and Vt checks
                  ``7_dpl.def``
``LAYOUT_V``      ``build/LEVEL/final.v``, else ``7_dpl.v``  flat timing, scan
``PARTITION_V``   the partition's ``final.v``, else          flat timing and scan at the top
                  ``7_dpl.v``
``CHECKS_DIR``    ``build/checks``                           work files, logs and figures
================  =========================================  ==================================

Parasitics come from the first of these that exists: the level's own
``final.spef``, sign-off's extraction in ``build/signoff/LEVEL/parasitics``,
a fresh extraction of the routed DEF, and last an estimate from placement.
The report names the one that was used. ASAP7 has one set of RC rules, so
one SPEF serves every corner. The parasitics are read before the SDC, so
that the mean clock arrival that the port budgets count from sees the wires,
and again after it, because a load that the SDC sets is not timed right
until they are read anew. Every loaded net must carry parasitics, or the
check fails. Each session times one corner in one mode, as sign-off does.
The flow's own reports time several corners in one session, and their
port paths can read a few ps apart from these. For example, the worst hold
in ``shift`` at TT of the partition written at 23:36, on the path from
``cfg_enable``, read 1.1 ps here and 6.1 ps in the flow's report.

The timing checks load the kit's Liberty of one corner (SS, TT or FF), the
SRAM's typical view and, where the top is timed with partitions as macros,
the partition's view of that corner. Clocks are propagated once a tree is
built. A layout without a tree (a clock port that drives more than 64 pins)
is timed with ideal clocks for information, and the check fails, because
hold, skew and insertion mean nothing there.

Hold buffers and hold at TT
---------------------------

A cell counts as a hold cell when repair lists it in
``reports/hold_cells.txt``, when its name matches ``hold*`` (the name that
hold repair gives every cell it adds), or when it is a delay cell
(``HB*``). Its share is its area over the area of all logic cells, with
macros, taps, fill and decap left out. The same session reports the worst
hold slack at TT, and a second session does so in ``shift``.

This is the script that reports the hold buffer share of each level and
hold at TT, which the statement of work asks for as a deliverable of its
own.

SLVT share
----------

The share is the count of SLVT cells (``*_ASAP7_75t_SL``) over all logic
cells of the level's DEF, with taps, fill, decap and macros left out. At the
top only the top's own cells count, and each partition is counted at its
own level.

Clock skew and insertion
------------------------

For every clock, the late arrival of the rising edge is read at every
register clock pin, at SS, TT and FF in ``func``. The SRAMs' clock pins are
left out, because they are fed early on purpose. Skew is the spread of those
arrivals, and insertion is the latest of them. Both ends of the spread carry
the same late derate, so the skew is the tree's own, and on-chip variation
stays with the timing checks. OpenSTA's ``report_clock_latency`` takes the
early arrival for the first register and the late one for the last, which
adds the 10% derate spread to its skew.

At the top the check times the flat netlist (see flat timing), so every
register of the partitions is seen with the top's tree in front of it.

===================================  ==================================  ======
Figure                               Registers                           Limit
===================================  ==================================  ======
``skew_ps_CLOCK_CORNER``             the level's own, of one clock       80 ps
``insertion_ps_CLOCK_CORNER``        partition: its own, from its pin    350 ps
                                     top: every core register, from      595 ps
                                     the ``clk_core`` port
``partition_insertion_ps_...``       top: each partition's, from its     350 ps
                                     ``clk_core`` pin
``hierarchy_skew_ps_clk_core_...``   top: every core register, the       100 ps
                                     top's and the partitions'
===================================  ==================================  ======

A link clock reaches registers only inside its partition, so at the top its
skew is taken over those.

Gray pointer bus skew
---------------------

The FIFO's write pointer crosses to ``clk_core`` and its read pointer to
``clk_lnk``, one bit through each ``sync_2ff`` under ``u_fifo``. For each
pointer the check reads the arrival at the D pin of every first stage
(``u_fifo.u_wr_ptr_sync.g_bit*.u_sync.meta*``, and the same under
``u_rd_ptr_sync``), and takes the latest late arrival less the earliest
early one, at SS, TT and FF. The arrivals count from the launching clock's
source, so the skew of the launching registers' clocks is included. Each D
pin must be fed by exactly one register of its pointer (``u_fifo.u_wr_ptr.gray*``
or ``u_fifo.u_rd_ptr.gray*``), and the check fails otherwise. The figure is
meant for the routed layout with its parasitics, and it needs a clock tree.

Geometry
--------

The check reads the DEF and the LEFs. Utilization is counted as the plan
defines it: in the partition, standard-cell area with taps and without fill
or decap, over the core area; at the top, the top's standard cells, the
SRAMs and the partitions' footprints over the core area. The core is the
box of the placement rows.

=================================  =========  ======================================
Figure                             Level      Limit
=================================  =========  ======================================
``utilization_pct``                partition  53 to 55 (54%, within a point)
                                   top        51 to 53 (52%, within a point)
``core_aspect``                    partition  height over width, 2.45 to 2.55
``partitions_long_side_east``      top        4: each partition in R0 or MX, its
                                              long east edge facing the top's logic
``channel_um_N``                   top        0 to 12 um between neighbours
``wires_above_top_layer``          both       0 layers above M6 (partition) or M7 (top)
=================================  =========  ======================================

Utilization is judged on the placed design (``7_dpl.def``), because the plan
sizes the die from that figure, and the check reads it from there whenever it
is given the final layout. The final layout's figure, which adds the clock
tree, the hold buffers and the port buffers, is printed as a note
(``final_utilization_pct``, 59.2% in the partition) and not judged.

Flat timing across the hierarchy
--------------------------------

The top's final netlist is linked with the partition's, so that the four
instances hold every partition cell. The top's SPEF is read on the top, and
the partition's SPEF into each instance (``read_spef -path u_chanN``).
Each mode is timed in a session of its own at each corner: setup at SS,
hold at TT and FF. The top's SDC leaves the partitions' own crossings to
the partition's SDC, so ``scripts/flat_partitions.sdc`` repeats them on
every instance: the bounds on link-to-core paths and to the synchronizer
first stages (941.18 ps and 300 ps at grade 1), the hold false paths between
the asynchronous clocks, and in ``shift`` the hold exceptions between the
link and core trees. It also bounds each link reset from its port to the
synchronizer inside with the sum of the two levels' bounds (500 ps each at
grade 1), because the top's bound ends at the partition pin, which the flat
netlist does not hold. Every one of these figures is read from the SDC of
the partition's level and of the top in that mode, and the check fails
unless each is found exactly once.

The top's port budgets count from the mean clock arrival at its own
registers. Read on the flat netlist, the same SDC takes that mean over the
partitions' registers as well, which outnumber the top's four to one and sit
about 80 ps earlier in ``shift`` at TT, so the budgets would start early and hold
at the host inputs would fail by some 18 ps that the top never sees. After
the clocks are propagated, the check therefore writes the session's
constraints back, and sets every budget that has a reference pin again from
the top's own register nearest the mean of the top's own registers. A link
clock has no register at the top, so its PCS budgets count from the clock
at the port, as they do when the top is timed alone. The chosen pin and the
mean are printed as notes.

This covers the rec_ready and output budget faults of the design review
(L3, B1 and B2), since their paths cross the partition boundary and are
timed here end to end.

Scan shift simulation
---------------------

Each netlist is simulated with ``scan_clk`` on every clock port and
``scan_en`` high. The testbench (``tests/scan/scan_tb.sv``) shifts a random
pattern of twice the longest chain into every ``scan_in`` and compares each
``scan_out`` with what went in, as many cycles earlier as the chain has
flops. SDFHx1 has only QN, so a chain of odd length inverts. A bit that
comes out wrong, early or late fails the chain. The testbench asserts at
every shift edge that ``scan_en`` is high, which the shift-mode hold
exception between the clock trees rests on (design review, L2). At the top
it also asserts at every shift edge that all four ``pcsN_xoff`` are high, and
prints how many edges it checked, which must be at least one.

Chain lengths come from the stitch's ``reports/scan_order.txt``. At the top,
chains 0 to 15 run through the partitions, four to an instance, and take the
partition's lengths. Every scan flop of the level's own netlist must be in
the order, or the check fails. The cell models are written from the kit's
TT Liberty by Yosys, and the clock gate, which Liberty leaves without a
function, has its own model in ``tests/scan/icg_cells.v``. Taps and fill have
no ports and are dropped from a copy of the netlist.

Four-state reset check
----------------------

The top's RTL is simulated in four states from an unknown start
(``tests/xcheck/xcheck_tb.sv``). Each reset is held for its minimum length
(16 core, 8 register and 16 link cycles, with up to four more drawn from
the seed), so the resets end in a random order. The clocks run at the
periods that the level's design description gives ``clk_core`` and
``clk_lnk0``. From then on, for 200 core
cycles, every control output is sampled between core edges and must be
known: ``pcsN_xoff``, ``m_axi_aresetn``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_bready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid`` and ``irq``.
``m_axi_wlast`` is left out, because it counts only while ``m_axi_wvalid``
is high, and it is unknown after reset.

XOFF and trigger latency
------------------------

The specification allows four link clocks from the write that brings a
frame FIFO to the mark until the PCS sees ``pcsN_xoff`` high (*Mogote-TAG
specification*, Frame FIFO and XOFF), and four core cycles from the trigger
until the ring holds the window's first row (Trigger and window). Both
sections name the edges that start and end each count. Sign-off keeps the
testbench from reaching inside the design, so the check runs the testbench's own runs
with a probe (``tests/latency/latency_probe.sv``) bound into ``mogote_tag``,
which reads the RTL's internal signals. The runs and their plusargs are
read from ``design.json``, with the ``+period_ns`` that sign-off adds, and
the testbench files are used as they are.

==========  ==============================================  ======================================
Count       Starts at the edge that                         Ends at the first later edge at which
==========  ==============================================  ======================================
XOFF        writes the FIFO entry (``store``) whose         ``pcsN_xoff`` is high at the top's
            pointer step (``write``) takes ``wr_used``      port, where the PCS samples it
            from 7 to the mark
trig_in     samples a matching ``trig_in`` while the        the ring's window state has left
            trigger is armed and no window is busy          the lookup (open, closing or
                                                            draining), so the first row and the
                                                            count of held rows are loaded
SW_TRIG     first registers the command in ``clk_core``     the same
            (``command_core``), under the same conditions
==========  ==============================================  ======================================

The intended figures are 3 link clocks (entry written at edge 1, PCS
sampling at edge 4) and 4 core cycles (pin register, ``fire``, lookup,
window state loaded, seen at the fourth edge after the sample). A
measurement with a link reset, the FIFO's reset handshake, a core or
register reset or ``scan_en`` anywhere in it is dropped and counted as
excluded. A rise of ``pcsN_xoff`` that no write to the mark caused, as
after a reset or with ``scan_en``, starts no count. None was excluded in
the runs below.

A count over four is an ``$error`` in the run. So is a count still open
after 64 edges, or past the limit when the run ends, which is taken at its
age. Each run prints ``FIGURE xoff_latency_lnk N`` and ``FIGURE
trigger_freeze_core N`` (its worst), with the number of counts of each kind,
and ``+show_latency`` prints every count. The check fails where a run's
worst is over four, where a run does not end with exit 0, ``BENCH PASS``
and the probe's summary, and where a run that should reach the mark or fire
a trigger measured none. Those runs are listed in ``LATENCY_XOFF_RUNS``,
``LATENCY_TRIGGER_RUNS`` and ``LATENCY_TRIG_IN_RUNS`` (for ``trig_in`` on
its own), from what each run did in the testbench as it stands. The report
ends with the margin of each count, the limit less the worst run's figure.

These figures are from ``make check-latency LEVEL=mogote_tag THREADS=4`` on
the RTL and testbench of this tree. Every run measured 3 link clocks and
4 core cycles at worst, and the check passed.

=========  =============  ======  ========  ========  ======
Run        XOFF counts    Worst   trig_in   SW_TRIG   Worst
=========  =============  ======  ========  ========  ======
workload   17             3       1         1         4
resets     26             3       0         10        4
lock       0                      0         1         4
join       12             3       0         1         4
stall      16             3       0         1         4
skew       4              3       0         1         4
windows    1              3       6         0         4
long       535            3       0         2         4
host       0                      0         3         4
registers  27             3       0         7         4
ppm        7              3       0         2         4
=========  =============  ======  ========  ========  ======

In the windows run, ``CTRL.SW_TRIG`` and ``trig_in`` open one window
together, and ``trig_in`` comes first, so its count is the one taken.

Partition ports through a flush
-------------------------------

A partition reports ``sts_backlog`` when its frame FIFO, as the core side
sees it, is at or over the mark. A flush holds the core side with its read
pointer cleared, so the partition reports no backlog until it reads again
(*Mogote-TAG specification*, Resets; *Mogote-TAG interface*, Partition
ports). The top's merge reads the backlog only of channels that take part,
and a flushed channel does not, so the testbench at the top's ports cannot
tell a partition that breaks this rule from one that keeps it. Sign-off's
mutation check showed that: a partition whose backlog register ignores the
core side's run flag survived it. Sign-off keeps the testbench at the top's
ports (its design item fails a testbench that names an instance inside the
design), so the rule is checked here, in the testbench's own runs, with a
probe (``tests/flush/flush_probe.sv``) bound into every instance of
``mogote_chan``. The probe reads only the partition's ports, so it judges the
hardened block's interface and not its insides. The runs and file list are
planned as for the latency check.

A flush by a link reset is judged from the 12th ``clk_lnk`` edge of the
reset, by which the request has crossed and been answered, to the first
``clk_core`` edge at which the partition reports ``sts_locked`` again. The
testbench holds every link reset for at least 16 link clocks, the
specification's minimum. In each of those core cycles ``sts_backlog`` must
be 0; a 1 or an unknown is a miss, and the probe prints one ``ERROR`` line
a flush and a summary line for each partition at the end of the run. The
check fails on any miss, on a run that does not end with exit 0, ``BENCH
PASS`` and four summaries, on a run in which no flush was judged, and when
no flush other than the one at power-up was judged.

The same probe holds a second rule. ``sts_locked`` stays low until the flush
has ended (Resets), and the flush that a core reset starts cannot end before
the release has crossed to the link side and the link side's answer has
crossed back, each through a two-flop synchronizer, after the partition's
own retiming of the reset. So ``sts_locked`` must be low in the first 6
``clk_core`` cycles after the partition's ``rst_core_n`` rises. The
testbench's test of this rule reads ``STATUS`` once, six or seven core
cycles after the top's ``rst_core_n`` rises, a cycle set from the reset
timing of today's RTL (runs/mutants.rst); the probe judges every cycle at
the partition's ports. The check fails on any cycle
with ``sts_locked`` not low there, and when no core reset other than the one
at power-up was judged.

On the RTL and testbench of this tree, ``make check-flush LEVEL=mogote_tag``
judged 57 flushes over 18,261 core cycles in the eleven runs with no miss:
four at power-up in every run, and 13 more in the resets run's link resets.
It judged 80 releases of a partition's core reset (44 at power-up) with
``sts_locked`` low in each of their first 6 cycles.

Hand-off views read back
------------------------

``make check-handoff`` reads back the views that ``make handoff`` wrote for
a level (``HANDOFF``, by default ``build/handoff/LEVEL``), each in fresh
sessions, as a parent would read them.

=======================  ===================================================  =================
Session                  Reads and measures                                   Limit
=======================  ===================================================  =================
files                    every view and the manifest present, each view as    none missing,
                         the manifest lists it, the final files unchanged     none changed
                         since; each Liberty named for its corner, and at
                         the top with its estimate note; the GDS with one
                         top cell of the LEF's outline (and four partitions)
link, both modes,        the netlist linked against the kit's Liberty, the    none unresolved;
every corner             SRAM's and the partition's hand-off Liberty; its     every mode read;
                         SPEF and each mode's SDC read; every loaded net      none unannotated
                         annotated
full, every corner       the level's netlist with its SPEF, flat at the top   none unannotated
                         with the partition's hand-off netlist and SPEF in
                         each instance; worst setup and hold slack at 73
                         ports of the top, 23 of the partition (every port
                         but clocks and scan ports, a bus at both ends)
model, every corner      the level's Liberty alone, in a wrapper with the     within 5 ps of
                         level's ports; the same slacks                       the netlist's;
                                                                              untimed in both
                                                                              or in neither
layout                   the kit's technology and cell LEFs, the SRAM's and   none unresolved;
                         the partition's, then the netlist linked against     every port a pin
                         them, then the level's LEF: every port a pin with    with shapes; VDD,
                         shapes, a power and a ground pin, obstructions       VSS; obstructions
=======================  ===================================================  =================

Fill and tap cells have no timing view and no connection, so the timing
sessions leave them out and the layout session links them. Both timing
sessions read the level's functional budgets counted from the clock edge at
the port and without driving cells, and both keep the level's derates,
because the timing model leaves the derate out of its delay arcs. The 5 ps
tolerance is derived in the *Mogote-TAG implementation flow*, Hand-off. The
comparison counts a bound that ignores clock latency (the resets') with the
latency, since a Liberty arc holds the clock's insertion inside the block
and cannot leave it out. A port that the constraints leave untimed must be
untimed in both sessions, and is listed. The
link sessions also note the worst slack of the level with its views, the
slack between ``clk_core`` and ``clk_cfg`` that bounds their misalignment
at the pins, and the slack of the paths to and from the SRAMs, which are
estimates.

On the views written by ``make handoff-all`` from copies of the signed-off
final files (the partition of commit bbbdce3, the top of commit e5753a6),
both levels passed. The partition's 60 slacks came within 0.31 ps of its
netlist and the top's 78 within 3.75 ps (setup of ``s_axil_awvalid`` at SS,
where the Liberty is the more pessimistic). The views of the top rebuilt
with its scan chains reordered (commit 3b1920b) passed too, within 3.66 ps.

Those runs compared 13 ports of the top and 10 of the partition. The check
now compares every port but the clocks and the scan ports, each bus at its
lowest and highest bit. On the views of the clean build of commit 55c2644,
the partition's 135 slacks (23 ports; hold of ``rst_lnk_n`` is untimed)
came within 0.31 ps of its netlist and the top's 402 (73 ports; hold of
``rst_core_n`` and ``rst_cfg_n`` and both sides of each ``rst_lnkN_n`` are
untimed, since the bounds on the link resets end at the partitions' pins)
within 3.66 ps, the same worst port as before. The first run of the wider
list failed: with the resets' bound of 500 ps taken without clock latency,
as the level's constraints give it, the Liberty read 193 to 370 ps more
setup slack on ``rst_core_n`` and ``rst_cfg_n`` than the netlist, the
clock's insertion to the synchronizers. Counted with the latency, the two
agree to the picosecond. The Liberty cannot carry such a bound, and
doc/integration.rst says so.

Line-rate arrival skew
----------------------

``make skew-probe`` measures the arrival skew at which line rate holds, on
the RTL of release 1.5 at grade 1 and of speed grade 2, each with its own
testbench. It is a measurement of the RTL, not of a layout, so it stands
outside ``make checks`` and ``make signoff``, and CI runs it.

The probe copies the testbench under ``build/skew_probe`` and gives the
copy's workload run four more plusargs: a start delay for each link, and a
pause of one link in mid-traffic, 50 link cycles after line rate starts to
be measured, taken when that link's current frame ends. The testbench itself
is not changed. For each link in turn, the probe runs the workload with only
that link late from the start of traffic, and then with all links starting
together and only that link paused, at each skew from 20 to 40 link cycles:
336 runs for the two releases, about two minutes in all. A skew holds
where the run prints ``FIGURE line_rate_pct 100.00``. The figure is the
largest skew at which it and every smaller skew held, and the release's
figure is the least over the four links.

Each release must reach the figures that the probe measured at its own
clock phases: 28 link cycles from the start of traffic and 28 in
mid-traffic for release 1.5 at grade 1, and 27 and 30 at speed grade 2.
These figures hold at the probe's fixed phases only. The figure that holds
at every phase, 24 link cycles (grade 2: 23), is the specification's
(Sizes), and the probe does not measure it. The judge fails a release where a run did not exit 0, did not print
``BENCH PASS`` or printed no single line-rate figure, where the sweep's
smallest skew already lost line rate, where no link lost it inside the
sweep, or where a figure is under the one expected. ``make
skew-probe-cases`` runs the judge on two bad inputs, which it must fail:
the grade's runs held to one link cycle more than they measured, and a copy
of those runs with one log cut short.

The probe runs the testbench in our simulator, as the latency check does,
where sign-off runs it in Verilator. Its link clocks start at the
testbench's fixed phases, and the links run at exactly one period, so a
phase or a frequency offset between links that the probe does not try can
move a figure by a link cycle.

Speed grade 2
-------------

The grade's partition (``mogote_chan_grade2``) and top
(``mogote_tag_grade2``) are judged by the limits of grade 1's partition and
top (``CHECK_RULES``), with one exception: the Gray pointer bus skew must
stay under 442 ps instead of 470 ps, because the grade bounds the
synchronizer inputs at 282 ps (*Mogote-TAG speed grade 2*, Crossings). A
level's own limits in ``scripts/check_verdict.py`` stand before those of the
level that it is judged by, and the grade's partition has its own only for
this one. The latency limits stay at 4 link clocks and 4 core cycles, since
the grade keeps the clock ratios.

Each check reads the grade's own inputs. The timing checks read the grade's
SDCs, and the top reads the grade partition's views, layout and checks
folder (``PARTITION_DIR`` and ``PARTITION_LEVEL``), so flat timing bounds
the crossings inside the partitions as the grade partition's SDC does. The
top's four-state, latency, flush and scan checks read the grade's copy of
the RTL, testbench and models under ``build/grade2/src``, which ``make
grade2-source`` brings up to date first. Its design description gives the
testbench's runs and the four-state testbench the grade's periods. Whether a
check treats a level as a top follows from its partition (``PARTITION``),
not from its name.

Since release 1.3's testbench the registers run no longer fills a frame
FIFO to the XOFF mark at either grade, on release 1.1's RTL as well, so
both tops' ``LATENCY_XOFF_RUNS`` leave it out. At the grade's clocks the
windows run also passes the testbench without reaching the mark, because
the testbench waits a fixed time in nanoseconds in many places, which at
the grade's clocks is not the same in cycles, and the grade top's list
leaves it out too. On the grade's RTL every count
measured comes to 3 link clocks and 4 core cycles at worst, and the report
states the margin against each limit (1 link clock and 0 core cycles).

``make handoff-all`` also writes ``build/handoff/mogote_chan_grade2`` and
``build/handoff/mogote_tag_grade2`` with the grade's SDCs, the top's Liberty
written on the grade partition's views, and ``make check-handoff`` reads
them back, the top beside the grade partition's hand-off. ``make signoff``
rebuilds and signs off all four levels and then runs ``make checks`` on all
of them. ``make handoff-grade1`` and ``make checks-grade1`` do the same for
grade 1's levels alone.

Seen to fail
------------

``make check-cases`` runs each check on a bad input of its own, made from
the layouts or the RTL as they stand, and fails if any check passes. Its cases, and
what each check printed when they were made from the final layouts listed
under Results, are these.

=================  ===========================================  ==========================================
Case               Bad input                                    Check's line
=================  ===========================================  ==========================================
hold               a hold list that names every buffer and      ``hold_share_pct 12.373 ... FAIL``
                   inverter of the partition
slvt               the partition's DEF with every RVT cell      ``slvt_share_pct 91.238 FAIL``
                   made SLVT
clocks             the placed partition, with no tree           ``no clock tree to measure FAIL``
gray               30 buffers put in front of one write         ``gray_skew_ps_wr_ptr_SS 933.9 FAIL``
                   pointer bit's first stage (clock tree DEF)
gray-grade2        the same in the grade's partition; the case  ``gray_skew_ps_wr_ptr_SS 919.1 FAIL``
                   fails too unless the report judged by
                   442 ps
geometry           the top's DEF with ``u_chan1`` moved         ``channel_um_3 14.972 ... FAIL``
                   5 um south
flat               the placed top, with no tree                 ``clock_tree_built_func_FF 0 ... FAIL``
scan               two scan inputs of the partition's netlist   ``chains_passed 2 ... FAIL``
                   exchanged
scan-enable        ``scan_en`` dropped for one cycle at shift   ``scan_en_low_edges 1 ... FAIL``
                   100 (``+drop_scan_en=100``)
scan-xoff          the top's netlist with the buffer at         ``xoff_low_edges 1 ... FAIL``
                   ``pcs0_xoff`` fed from the partition pin,
                   past the gate that holds it high in shift
xcheck             no reset (``+skip_reset``)                   ``unknown_outputs 10 ... FAIL``
xoff-latency       a copy of the RTL with two more registers    ``xoff_latency_lnk_join 5 ... FAIL``
                   on ``pcs_xoff`` in the frame FIFO
trigger-freeze     a copy of the RTL with one more register     ``trigger_freeze_core_host 5 ... FAIL``
                   on the trigger's ``fire``
flush              a copy of the RTL whose backlog register is  ``backlog_during_flush_cycles``
                   cleared by the core reset only, not by the   ``129 ... FAIL``
                   core side's run flag
flush-lock         a copy of the RTL whose core side sets its   ``lock_after_core_reset_cycles``
                   run flag during a core reset instead of      ``32 ... FAIL``
                   clearing it
handoff            the top's hand-off folder with its FF        ``manifest_mismatches 1,
                   Liberty replaced by its SS one, renamed      port_slack_diff_ps_setup_s_axil_rdata[0]_FF
                   to pass for it                               -360.47 FAIL``
=================  ===========================================  ==========================================

The gray-grade2 line is from ``make case-gray-grade2`` on the clock tree
DEF that the grade partition's final layout was built on. The bad
skew passes at FF (425.8 ps) and fails at TT and SS, far over either grade's
limit, so only the report shows which limit was applied.

The two latency cases were made from the RTL of this tree. One more
register on ``pcs_xoff`` measures 4 link clocks, which is within the limit,
so the case adds two. With one register the check still fails, but only
because the testbench's ppm run fails on its own (8 frames dropped in its
overflow phase where 7 are expected). With two, 9 of the 11 runs measure 5
link clocks. One register on ``fire`` gives 5 core cycles in all 11 runs.

The flush case is the mutant that survived sign-off's mutation check at the
partition, and the flush-lock case the mutant of the top's draw that the
testbench catches only by the cycle of its ``STATUS`` read. In the flush-lock
case ``sts_locked`` is high in the 3rd cycle after every core reset of the
resets run, in all four partitions, and the testbench's own read fails that
run too. Its backlog is unknown in the first core cycle that the probe
judges at power-up, in every run, and it is 1 in 8 of the 9 link resets of
the resets run (89 cycles there, 129 in all).

The bad inputs are written afresh under ``CHECKS_DIR/cases``. No case names
a layout file as a prerequisite, so running them never starts the flow.

Results
-------

These figures are from ``make checks`` at the end of the clean build of
commit 55c2644 (``make signoff`` from a fresh clone and an empty build
folder, runs/clean_signoff.rst), on the final layouts of both levels, each
with its own ``final.spef``. Every check passed. The flush check came later
and did not run in that build: its row is from ``make check-flush`` on the
RTL and testbench of this tree, which the layouts do not depend on.

=========  ======================================  ===========  ===========  ======
Level      Figure                                  Value        Limit        Result
=========  ======================================  ===========  ===========  ======
partition  hold cell share                         5.76%        under 8%     pass
partition  hold WNS at TT, func and shift          12.2, 12.2   0 ps         pass
partition  SLVT share                              0.09%        35%          pass
partition  skew, worst (clk_core, SS)              20.4 ps      80 ps        pass
partition  insertion, worst (clk_lnk, SS)          230.0 ps     350 ps       pass
partition  Gray bus skew, worst (wr_ptr, SS)       93.8 ps      470 ps       pass
partition  utilization                             53.88%       53 to 55%    pass
partition  core aspect                             2.498        2.45 to      pass
                                                                2.55
partition  chains shifted, unchained flops         4, 0         4, 0         pass
partition  hand-off port slack against netlist     0.31 ps      5 ps         pass
top        hold cell share                         2.37%        under 10%    pass
top        hold WNS at TT, func and shift          11.4, 11.4   0 ps         pass
top        SLVT share                              9.27%        35%          pass
top        skew of own registers (clk_core, SS)    48.2 ps      80 ps        pass
top        insertion from the root (SS)            442.7 ps     595 ps       pass
top        partition insertion (SS)                202.8 ps     350 ps       pass
top        skew through the hierarchy (SS)         53.2 ps      100 ps       pass
top        utilization                             51.85%       51 to 53%    pass
top        channels                                9.97 to      12 um        pass
                                                   10.02 um
top        flat setup WNS at SS, func and shift    17.7, 293.6  0 ps         pass
top        flat hold WNS at FF, func and shift     3.4, 3.4     0 ps         pass
top        flat hold WNS at TT, func and shift     11.4, 11.4   0 ps         pass
top        chains shifted, unchained flops         20, 0        20, 0        pass
top        XOFF edges checked in shift, low        6,582, 0     at least     pass
                                                                1, 0
top        unknown control outputs after reset     0 of 14      0            pass
top        XOFF latency, trigger freeze (worst)    3, 4         4, 4         pass
top        hand-off port slack against netlist     3.66 ps      5 ps         pass
top        backlog during a flush (57 flushes)     0 cycles     0            pass
top        lock right after a core reset (80)      0 cycles     0            pass
=========  ======================================  ===========  ===========  ======

Open points
-----------

- Skew and insertion are read at every corner, so the insertion limits bind
  at SS. The specification does not name the corner.
- Hold cells are found by name and by the repair's list. A buffer that a
  later step puts in for hold under another name is not counted.
- The Gray skew is the spread of data arrival at the first stages. It does
  not look at the distance between the capturing flops' clocks.
- The channel check takes the partitions as one column and measures the gaps
  along it.
- The latency check runs the testbench in our simulator in four states,
  where sign-off runs it in Verilator. The resets run's
  ``+verilator+rand+reset+2`` has no effect there, so that run starts from
  unknown values rather than a random start.
- The runs that must measure a latency are listed from what the testbench
  does today. A test whose stimulus changes can move a run in or out of
  those lists, and the lists then need to follow.
- The latency probe names internal signals of the frame FIFO, the trigger
  and the ring. A renamed signal stops the compile, so the check fails
  rather than passes.
- The flush check judges only flushes by a link reset. A core reset holds
  the backlog register in reset, so a flush that it starts is not judged,
  and the probe cannot tell from the ports when such a flush ends. The
  start of each judged flush, the 12th link clock of the reset, is taken
  from the reset path's length in the RTL, with margin, not from the
  specification. So is the bound of 6 core cycles after a core reset, from
  the depth of the synchronizers. Like the latency check, it runs in our
  four-state simulator, so the power-up flush starts from unknown values.
- The scan simulation has zero delays. It proves the order and polarity of
  every chain and that ``scan_en`` reaches every flop, not shift timing,
  which the ``shift`` mode of sign-off and of flat timing covers.
