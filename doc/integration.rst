Mogote-TAG integration notes
============================

Mogote-TAG takes four PCS links, keeps a compressed, tag-ordered trace in its
own SRAM ring, and writes trigger windows to host memory through an AXI4
write master. The chip places four copies of the top, ``mogote_tag``, as a
hard block. Each copy holds its own four channel partitions and eight
``fakeram_256x128`` macros, and the chip sees neither of them. These notes give
what the engineer who places the block needs: its outline and pins, its
supplies, clocks, resets, port budgets and scan, and the views that stand
for it. Ports, registers and formats are in the *Mogote-TAG interface* and the
*Mogote-TAG specification*.

Unless a row says otherwise, the figures are those of the clean build of
release 1.0 (``make signoff`` on commit 55c2644, whose whole sign-off and
release runs of both levels ended ``SIGNOFF PASS``, recorded in
``runs/signoff.csv``) and of the hand-off views that the same run wrote
with ``make handoff-all``. Each block
of figures that the next clean build will change is marked in the source of
this document with a ``refresh`` comment that names where the figure comes
from.

Outline and placement
---------------------

.. refresh: SIZE in build/handoff/mogote_tag/mogote_tag.lef, die_width_um and die_height_um of sign-off

======================================  =====================================
Figure                                  Value
======================================  =====================================
Outline                                 173.826 × 655.56 um, origin at (0, 0)
Core, with 2.16 um margins              169.506 × 651.24 um
Routing layers used                     M1 to M7
Layers free above the block             M8, M9
Obstructions in the LEF                 M1 to M7 and the six Vt layers, each
                                        over the whole outline
Orientation checked                     R0 only
======================================  =====================================

The LEF blocks M1 to M7 over the whole outline, and the chip may route over
the block on M8 and M9 only. Its supply straps on M7 are the only shapes
that the chip's grid connects to from above. There is no keep-out inside
the block for the chip to respect, and the block needs none around it for
its own sake. We suggest a halo of 2 um without standard cells on every
side, which is what the top keeps around each of its own macros (its
``MACRO_HALO``).

Pins
----

Every signal pin is on the outline, on M4 where the edge runs north and
south and on M5 on the north edge. The south edge has no pins.

.. refresh: pin shapes in build/handoff/mogote_tag/mogote_tag.lef

==========================================  ======  =====  =====  ====================
Ports                                       Edge    Layer  Pins   Along the edge (um)
==========================================  ======  =====  =====  ====================
``pcs0_*``, ``clk_lnk0``, ``rst_lnk0_n``    west    M4     164    y 589.4 to 623.2
``pcs1_*``, ``clk_lnk1``, ``rst_lnk1_n``    west    M4     164    y 425.5 to 459.3
``pcs2_*``, ``clk_lnk2``, ``rst_lnk2_n``    west    M4     164    y 196.5 to 230.3
``pcs3_*``, ``clk_lnk3``, ``rst_lnk3_n``    west    M4     164    y 32.6 to 66.4
``m_axi_*``                                 east    M4     314    y 159.1 to 496.5
``clk_core``, ``rst_core_n``                east    M4     2      y 327.8, 326.8
``s_axil_*``, ``irq``, ``clk_cfg``,         north   M5     117    x 103.3 to 171.6
``rst_cfg_n``, ``trig_in*``
``scan_en``, ``scan_in*``, ``scan_out*``    north   M5     41     x 74.1 to 100.5
==========================================  ======  =====  =====  ====================

Each link's pins face the partition that they feed, and the four PCS groups
stand in line with the partitions at the west edge. The chip's PCS for link
N should therefore sit west of the block, level with its group.

Power
-----

``VDD`` and ``VSS`` are the block's supply pins, both on M7, which runs
north to south. The chip's grid must land on them from M8.

.. refresh: PIN VDD and PIN VSS in build/handoff/mogote_tag/mogote_tag.lef

=====  ==============================================================  =============
Pin    Straps on M7, 0.288 um wide                                     Shapes in LEF
=====  ==============================================================  =============
VSS    16, full height, centred at x = 4.86 + 10.8 k um (k 0 to 15)    48
VDD    15, full height, centred at x = 10.26 + 10.8 k um (k 0 to 14),  47
       and two more, at x = 3.34 um (y 2.15 to 653.41 um) and
       x = 167.70 um (y 150.5 to 507.2 um)
=====  ==============================================================  =============

The block may lose 3% of each rail in static drop, counted from its supply
pins: 2% in the top's grid and 1% inside a partition, because a drop inside
a partition adds to the drop in the top grid that feeds it. Sign-off
measured the drop with every M7 pin shape held at the supply, so the chip's
M8 straps must cross every M7 strap of both nets, at a pitch fine enough
that the drop along an M7 strap between two crossings is negligible. The
drop in the chip's own grid down to the block's M7 comes on top of the
block's 3% and is the chip's to budget. Note that the kit's RC settings give
M8 and M9 no resistance. A drop analysis of the chip's grid needs values
of its own for them.

.. refresh: ir and power of sign-off, in its report of the top and of the partition

======================================  ================  ======  ======================
Figure                                  Value             Limit   From
======================================  ================  ======  ======================
Static drop in the top's grid, VSS      0.90%, 6.30 mV    2%      sign-off ir
Static drop in the top's grid, VDD      0.74%, 5.16 mV    2%      sign-off ir
Static drop inside a partition          0.18%             1%      the partition's ir
Power at the workload, TT               102.85 mW                 sign-off power
Power of the eight SRAMs, in the above  64.1 mW                   an estimate
Power of the four partitions            21.5 mW                   4 × 5.37 mW, each
                                                                  partition's own run
Power of the top's own cells            17.3 mW                   the rest
======================================  ================  ======  ======================

The power is that of the testbench's workload (``test=workload``, 2.55 us
long) at TT, with activity from a simulation without cell
delays, which leaves glitch power out. Each SRAM counts with the 3.0 mW that
its typical Liberty view gives at that activity plus an assumed 5.0 mW,
the figure that the specification's limits give it. Both parts are
estimates, and so is every figure above that includes them: the total, the
static drop and the drop's worst point, which lies on VDD at an SRAM
(``u_ring.u_bank0_ram1``). Each partition counts with the power of its own
run.

Clocks
------

==============  ==========  ===============================================
Clock           Period      Relation
==============  ==========  ===============================================
``clk_core``    0.94118 ns  1.0625 GHz
``clk_cfg``     1.88236 ns  ``clk_core`` divided by two outside the block,
                            rising edges aligned at the pins
``clk_lnk0-3``  1.000 ns    one per PCS, asynchronous to every other clock
``scan_clk``    10 ns       applied on every clock port in scan shift
==============  ==========  ===============================================

Paths between ``clk_core`` and ``clk_cfg`` are timed as synchronous, so both
must come from one source. The crossings at each corner leave this much
misalignment at the pins, beyond the 10 ps of hold uncertainty that the
block already allows. FF binds.

.. refresh: notes "from clk_core to clk_cfg" of make check-handoff, report check_handoff.txt of the top

======  ==========================  ===========================
Corner  ``clk_cfg`` late, at most   ``clk_cfg`` early, at most
======  ==========================  ===========================
SS      110.2 ps                    72.3 ps
TT      66.3 ps                     43.7 ps
FF      47.4 ps                     23.1 ps
======  ==========================  ===========================

A late ``clk_cfg`` eats the hold slack of the paths from ``clk_core`` to
``clk_cfg`` and an early one that of the paths back, so each column is the
smaller of the two slacks on its side (setup slack there is over 260 ps).
Each link clock reaches only its own partition, and it enters on the west
edge among that link's PCS pins.

The port budgets (below) count from the mean clock arrival at the block's
own registers, not from the clock pin. A chip register that launches into
the block or captures from it gets the whole budget only when its clock
arrives with that mean, so the chip's tree must reach the block's
``clk_core`` and ``clk_cfg`` pins earlier than its own registers by the
insertion delay below. The PCS budgets are the exception: they count from
the ``clk_lnkN`` edge at the pin, so the PCS and its clock need no balancing
against the block.

.. refresh: clock_arrival_* of sign-off; clock tree path groups of build/handoff/mogote_tag/mogote_tag_*.lib; insertion of make check-clocks

===============================================  ========  ========  ========
Insertion from the pin                           SS        TT        FF
===============================================  ========  ========  ========
``clk_core``, mean over the top's registers      406.6 ps  299.0 ps  240.1 ps
``clk_cfg``, mean over its registers             431.0 ps  314.3 ps  246.4 ps
``scan_clk`` in shift, mean                      407.2 ps  299.3 ps  240.3 ps
``clk_core``, top's registers, earliest-latest   300-392   228-303   187-252
``clk_lnkN``, earliest-latest                    186-220   139-164   111-132
===============================================  ========  ========  ========

The first three rows are sign-off's mean arrivals, and the last two are the
clock tree path groups of the Liberty view (rising edge, at a sharp edge on
the pin). Through the hierarchy, the latest of all core registers, the
partitions' included, is 442.7 ps from the pin at SS, and their skew is
53.2 ps (``make check-clocks``, within the specification's 595 ps and
100 ps).

Resets
------

Every reset is active low and may be asserted and released asynchronously.
Each is synchronized inside the block before it acts, and it acts on the
edges of its own clock, so that clock must run while the reset is held for
at least the length below. The chip needs no timing on the reset wires.
The block bounds each one from its pin to its synchronizer, by 500 ps, or
by 1,000 ps for a link reset, half of it inside the partition, and checks
no hold on them.

===================  ===============  ==================================================
Reset                Minimum length   What it does alone
===================  ===============  ==================================================
``rst_core_n``       16 ``clk_core``  Clears the queues, merge, packer, ring, window,
                                      drain and counters, and every partition's core
                                      side. The ring holds no history afterwards.
                                      ``m_axi_aresetn`` goes low. Each frame FIFO is
                                      flushed by handshake and ``pcsN_xoff`` stays high
                                      until it is out of reset. Lock and the registers
                                      are kept.
``rst_cfg_n``        8 ``clk_cfg``    Returns every register to its reset value, which
                                      disables every channel and disarms the trigger.
                                      The AXI4-Lite slave accepts no transfer meanwhile.
``rst_lnk0_n`` to    16 ``clk_lnkN``  Returns channel N to hunt and flushes its frame
``rst_lnk3_n``                        FIFO by handshake. The other channels carry on.
===================  ===============  ==================================================

After a core or link reset, ``pcsN_xoff`` stays high and the channel reports
no lock until the FIFO's reset handshake has finished, within 24 cycles of
the slower clock after the reset pin rises. A PCS must not take that XOFF
for a fault.

``m_axi_aresetn`` is an output in ``clk_core``, low while the core is in
reset. The host bridge must use it as the ``ARESETn`` of the port that the
block drives, and must not reset that port from anything else, so that a
core reset in the middle of a burst drops the burst and any pending
response on both sides instead of leaving the bridge waiting for beats that
will never come.

Port budgets
------------

These are the external delays with which the block was signed off. The
block's own share is the period less the external delay and the setup
uncertainty. Every budget except the PCS ones counts from the mean clock
arrival at the block's registers (see Clocks). Inputs were driven by
``BUFx2_ASAP7_75t_R``, clocks by ``BUFx4_ASAP7_75t_R``, and every output
carried 10 fF.

Functional mode (``func``):

=========================  ============  ================  ================
Ports                      Clock         Input min, max    Output min, max
=========================  ============  ================  ================
``m_axi_*``                ``clk_core``  40, 612 ps        0, 612 ps
``trig_in*``               ``clk_core``  0, 470 ps
``s_axil_*``               ``clk_cfg``   0, 750 ps         0, 750 ps
``irq``                    ``clk_cfg``                     0, 750 ps
``pcsN_rx_*``              ``clk_lnkN``  0, 450 ps from
                                         the pin
``pcsN_xoff``              ``clk_lnkN``                    0, 450 ps from
                                                           the pin
``rst_*``                  none          bounded to the
                                         synchronizer
``scan_en``, ``scan_in*``  none          held at 0
``scan_out*``              none                            7,000 ps bound
=========================  ============  ================  ================

Scan shift (``shift``), with ``scan_clk`` on every clock port and
``scan_en`` held at 1:

====================================  ============  ===========================  ===============
Ports                                 Clock         Input min, max               Output min, max
====================================  ============  ===========================  ===============
every data port, scan ports included  ``scan_clk``  0, 3,000 ps                  0, 3,000 ps
``pcsN_rx_*``                         ``scan_clk``  0 from the pin, 3,000 ps
                                                    after the latest mean
                                                    arrival (3,405 ps at SS)
``rst_*``                             none          bounded to the
                                                    synchronizer
====================================  ============  ===========================  ===============

``irq`` is not in the statement of work's list. It is an output in
``clk_cfg`` beside the register slave, and it takes the ``s_axil_`` budget.
The host inputs are the tight ones. They may change 40 ps after the edge,
and they leave 300.94 ps inside the block for setup.

.. refresh: setup and hold slack of sign-off

The signed-off slack with these budgets is +18.0 ps for setup at SS and
+6.2 ps for hold at FF in ``func``, and +283.4 ps for setup at SS in
``shift``. The paths that start or end at an SRAM are estimates (see Views).

Scan
----

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Each
chain stays within one clock tree. Chains 4N to 4N+3 run through partition
``u_chanN``, and chains 16 to 19 through the top's own flops.

.. refresh: reports/scan_chains.txt of both levels, make check-scan

=====================  ================  ===========  ===============
Chains                 Tree              Flops each   Output
=====================  ================  ===========  ===============
4N, 4N+1 (N 0 to 3)    ``clk_lnkN``      3,283        inverted
4N+2, 4N+3             ``clk_core``      1,822        as shifted in
16, 17, 18             ``clk_core``      3,125        inverted
19                     ``clk_cfg``       247          inverted
=====================  ================  ===========  ===============

The scan flops have only an inverted output, so a chain of odd length
returns its pattern inverted. In shift, ``scan_en`` is high for the whole
shift and one 100 MHz ``scan_clk`` is applied on every clock port.
``scan_en`` is held by case analysis in both modes and
is not timed: the tester must set it before the first shift edge and keep it
steady to the last. Every ``pcsN_xoff`` is ORed with ``scan_en`` inside the
block, which keeps XOFF high through the whole shift and pauses the links. The
scan shift simulation checked it on 6,582 edges (``make check-scan``). Only
shift is timed. There is no timed capture mode, and the hold check at the
functional input of flops that cross between trees is waived in shift,
since ``scan_en`` selects the scan input there.

Views
-----

``make handoff-all`` writes one folder a level under ``build/handoff/``
from that level's final files, and ``make signoff`` does so for every clean
build. The top's folder is the one for the chip, and the partition's folder
serves the top's flat timing.

========================  ============================  =========================================
File                      Use                           Does not model
========================  ============================  =========================================
``mogote_tag.gds``        the chip's GDS merge          the SRAMs, whose cells are empty, since
                                                        the kit gives no layout of them
``mogote_tag.lef``        placement and routing         antenna figures; any detail under the
                                                        obstructions
``mogote_tag_SS.lib``,    the chip's timing, one file   scan shift (written in ``func`` with
``_TT.lib``,              a corner                      ``scan_en`` at 0), power, the OCV derate
``_FF.lib``                                             on its delay arcs (see below), the
                                                        SRAMs at SS and FF, and the resets'
                                                        bounds to their synchronizers
``mogote_tag.v``          LVS, equivalence, simulation  the SRAM's function (a model is needed);
                                                        fill and tap cells appear without ports
``mogote_tag.spef``       flat timing of the top with   a second RC corner, since the kit has one
                          its netlist                   set of extraction rules
``mogote_tag.func.sdc``   the block's own timing,       the chip's constraints; they source the
and ``.shift.sdc``        alone or flat                 sign-off command's SDC helper for the
                                                        mean arrival
``manifest.txt``          hashes of each view and of    nothing; it ties the views to their
                          the final files behind them   database
========================  ============================  =========================================

Each Liberty file is written at one corner in a session of its own, from the
functional constraints without their ``set_driving_cell`` lines, which would
otherwise be counted into every arc. Its setup and hold checks carry the
block's 5% early and late derate, but its delay arcs (clock to output) do
not. A parent must therefore time the block's cell with the same derate on
cell delays that the block's constraints set (``set_timing_derate -early
0.95 -late 1.05``), as a chip-wide derate does. Without it, the outputs
read 18.7 to 33.3 ps better at SS than the block's own netlist (a trial of the
read-back check without the derate, on the signed-off views).

The views are read back by ``make check-handoff`` in fresh sessions: the
netlist links against the Liberty and against the LEFs with nothing
unresolved, the LEF reads with the kit's technology LEF and has every port
with its shapes, the GDS holds one top cell with the LEF's outline, and the
Liberty gives the port slack of the flat netlist with parasitics, within
the 5 ps that the *Mogote-TAG implementation flow* derives.

.. refresh: make check-handoff, report check_handoff.txt of both levels

On the views of the clean build the 402 slacks of the top (73 ports, every
one but the clocks and the scan ports with each bus at both ends, setup and
hold, three corners) were within 3.66 ps of the flat netlist's, the worst
being setup of ``s_axil_awvalid`` at SS, on the safe side, and the
partition's 135 within 0.31 ps.

The Liberty gives ``rst_core_n`` and ``rst_cfg_n`` a setup arc to
``clk_core`` and ``clk_cfg``, whose value holds the clock's insertion to the
synchronizer. The block's own bound on them, 500 ps from the pin to the
synchronizer with clock latency left out, has no form in Liberty: timed
against that bound, the arcs read 193 to 370 ps more slack than the netlist.
The resets are asynchronous and need no timing at the chip (Resets). A
chip that wants to hold the block's bound must take it from the block's
constraints and its netlist, not from the Liberty. The same holds for each
``rst_lnkN_n`` and its setup arc to ``clk_lnkN``. Its bound ends at the
partition's pin, which the Liberty does not name, so the read-back leaves
the link resets out of its comparison.

Estimates
~~~~~~~~~

``fakeram_256x128`` has a typical timing view only and an assumed 5 mW, so
what rests on it is an estimate. Each Liberty file says so in its header.
In the top's views no data port has a path that starts or ends at an SRAM
pin, traced to the first and last registers of every port. The port arcs
therefore do not rest on the SRAM's view. The ``minimum_period`` of ``clk_core`` does,
since it is the worst register-to-register path of that clock and the SRAM
paths are among them. The sign-off slack of the top counts the SRAM paths
too. At their worst they had 126.8 ps of setup at SS and 16.4 ps of hold at
FF (``make check-handoff``), each timed with the typical view and 10% of
derate each way. Every power and IR drop figure of the block includes the
SRAMs' estimate.

PCS and host interfaces
-----------------------

The PCS sends a frame as four 128-bit words with ``pcsN_rx_valid`` high and
the frame's CRC-32 in ``pcsN_rx_check`` beside the last word. After the
first rising edge of ``clk_lnkN`` at which the PCS sees ``pcsN_xoff`` high,
it may present at most eight more valid words until it sees it low again. A
PCS that sends more loses frames, which the block counts in ``OVERFLOWS``.

The PCS tags must keep the channels within 2,048 cycles of each other: the
tags of every record in the block at one time, from the frame FIFOs to the
last merged record, lie within 2,048 cycles. A channel's tag therefore never
steps by more than 2,048 from one frame to the next, even when every channel
steps together, and a gap in the tag stream counts the same way. Outside
this the merge does not keep the order and can stop for good.

``m_axi_`` is a write-only AXI4 master in ``clk_core``. The signals that it
leaves out take these values in the bridge.

============  =================  ============================================
Signal        Value              Note
============  =================  ============================================
AWID          0                  one ID for every burst
AWSIZE        3'b101             32-byte beats
AWBURST       2'b01              INCR
WSTRB         all ones           every byte of every beat is written
AWLOCK        0                  normal access
AWCACHE       4'b0010            normal, non-cacheable, non-bufferable
AWPROT        chip policy        the block has no preference
AWQOS         0
============  =================  ============================================

AWCACHE is non-bufferable because ``HOST_HEAD`` advances when the write
response returns, and the host must find the rows in memory once it sees the
new ``HOST_HEAD``. Bursts are at most 16 beats and never cross a 512-byte
boundary, and ``m_axi_bready`` stays high. ``irq`` is a level in
``clk_cfg``. The trigger inputs ``trig_in`` are sampled on ``clk_core``, so an
asynchronous source must be synchronized by the chip.

Register programming
--------------------

The host reaches the registers through the AXI4-Lite slave in ``clk_cfg``.
A normal capture runs as follows.

#. With ``STATUS.WIN_STATE`` idle, write ``HOST_BASE_LO``, ``HOST_BASE_HI``
   and then ``HOST_SIZE``. Both base and size are multiples of 512. The
   ``HOST_SIZE`` write restarts ``HOST_HEAD`` at 0. The drain waits while
   ``HOST_SIZE`` is 0, and a window that opens then waits until a core reset.
   Outside idle these writes are refused with SLVERR.
#. Write ``HOST_TAIL`` to 0, so that the buffer starts empty. A later capture
   into the same buffer skips these two steps, and after a core reset only
   ``HOST_TAIL`` is written to 0 again.
#. Write ``KEY_INTERVAL`` (32 by default) and ``WINDOW`` (``PRE_ROWS`` and
   ``POST_ROWS``, 64 each by default). ``TRIGGER`` sets the hardware
   trigger's mask and match.
#. Write ``CTRL.CHAN_EN`` for the channels in use, and wait until
   ``STATUS.LOCKED`` shows them locked.
#. Arm with ``CTRL.ARM``. Because ``CHAN_EN`` is in the same register, the
   write must carry the channel bits again.
#. Wait until the window has drained, either on ``irq`` with
   ``IRQ_ENABLE[0]`` set or by polling ``STATUS.WIN_STATE`` until it
   returns to idle. Both come at the same core edge, but ``WIN_STATE``
   reads armed instead of idle if ``ARM`` was written during the drain.
#. Read ``WIN_FIRST``, ``WIN_LAST``, ``WIN_ROWS`` and ``WIN_HOST``, and check
   ``STATUS`` for ``REF_INCOMPLETE``, ``ORDER_FAULT`` and ``AXI_ERROR``.
#. Read ``WIN_ROWS`` rows of 64 bytes from ``HOST_BASE + WIN_HOST``,
   wrapping at ``HOST_SIZE``, and parse them from the first header offset in
   ``WIN_FIRST``.
#. Write ``HOST_TAIL`` up to the rows consumed, and clear ``IRQ_STATUS[0]``
   before arming the next window, since the bit is shared and a later clear
   can erase the next window's event.

A window can be longer than the host buffer. The host must then copy rows
out and advance ``HOST_TAIL`` while the window drains, because the drain
stops when only one row is free, and the ring then fills and throttles the
links. ``HOST_BASE`` and ``HOST_SIZE`` can only be changed while
``WIN_STATE`` is idle: clear ``CTRL.ARM`` first. The host's AXI4-Lite master
must be reset with ``rst_cfg_n``, which is the reset of that port.

Speed grade 2
-------------

The grade 2 block (*Mogote-TAG speed grade 2*) has the outline, pins, power
pins, ports and registers of release 1.1 and is integrated in the same way.
Its clocks are 885.82 ps for ``clk_core``, 941.18 ps for each
``clk_lnkN`` and 1771.64 ps for ``clk_cfg``, and its port budgets are those
of the grade's chapter (Budgets), among them 424 ps on the PCS ports, 443 ps
on ``trig_in`` and 706 ps on the register slave and ``irq``. The host ports
keep 612 ps. The figures of this document that come from the layout (clock
insertion, the ``clk_cfg`` offsets, scan chain lengths, power) are release
1.1's. Those of the grade come from its own layout and hand-off views
(``build/handoff/mogote_tag_grade2``), whose Liberty and manifest stand for
them.
