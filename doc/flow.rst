Mogote-TAG implementation flow
==============================

Each level is taken from its RTL to a legal, scan-stitched placement by seven
Tcl stages under make, and from there through its clock tree and routing to
its GDS (see Back end). Synthesis writes a gate netlist, and every later stage
reads the database of the stage before it, changes it and saves it under its
own number. The stage scripts in ``flow/`` are plain OpenROAD Tcl and find
every object by query. The tools that run them, their versions and their own
settings are described in ``tools/README.rst``. Sizes, pins and the power
grid of both levels are derived in the *Mogote-TAG floorplan and power grid*.

Stages
------

=========  ==========================  =======================================================
Target     Script                      Result in ``build/LEVEL``
=========  ==========================  =======================================================
synth      ``tools/synth.tcl``         ``1_synth.v`` (and ``synth.v``), ``stages/`` for the
                                       equivalence check
floorplan  ``flow/floorplan.tcl``      ``2_floorplan.odb``: core, rows, tracks, taps, pins,
                                       keep-outs
scan       ``flow/scan_swap.tcl``      ``3_scan.odb``: every DFFHQN flop is its SDFH twin
pdn        ``flow/pdn.tcl``            ``4_pdn.odb``: power grid and supply pins
place      ``flow/place.tcl``          ``5_gpl.odb``: timing-driven global placement
stitch     ``flow/scan_stitch.tcl``    ``6_stitch.odb``: scan chains and the ``scan_en`` tree
dpl        ``flow/detail_place.tcl``   ``7_dpl.odb``: repair, legal placement, placed timing
=========  ==========================  =======================================================

Stages from ``stitch`` on also write a DEF and a Verilog netlist beside the
database, because OpenROAD and sign-off read DEF. Settings come from
``flow/LEVEL/config.mk``, arranged by stage, and the kit's files from
``flow/platform.mk``. Run ``make dpl LEVEL=mogote_chan`` for the partition.

A stage reruns when the content of its inputs changes, never for a date
alone. Each stage depends on a stamp in ``build/LEVEL/stamps`` that holds
one hash of its input files, the values of its own settings and the tool
version, and the stamp is rewritten only when that hash changes. A stage
that remakes an identical file therefore leaves the stages after it alone,
and a changed grid setting restarts the flow at ``pdn``. Every run uses six
threads and repeats exactly: two builds of the partition from an empty
folder gave the same netlist and DEF, byte for byte. Only one make may run
on a level's folder at a time.

Other targets
-------------

=================  ==============================================================
Target             What it does
=================  ==============================================================
ci-flow            partition flow to ``7_dpl``, then the landing checks below
equivalence        the ``7_dpl`` netlist against the RTL, ``scan_en`` held at 0
check-floorplan    ``scripts/check_floorplan.py`` on the placed DEF and settings
early              ``signoff run --early`` on the level's ``EARLY_INPUT``
picture            ``doc/images/LEVEL_placed.png`` from the placed DEF
abstract           LEF and SS, TT and FF Liberty of the placed level
bench, bench-ci    sign-off of lock, design and bench
model              the Murphi models, from ``murphi/model.mk``
signoff-run        the level's whole sign-off on its final files
handoff            the level's hand-off folder under ``build/handoff`` (see Hand-off)
handoff-all        both levels' hand-off folders, the partition first
signoff            both levels from clean, their hand-off, their whole sign-off,
                   then the checks
run-script         any layout script on the level's settings (``SCRIPT=...``)
clean              removes ``build/LEVEL``
=================  ==============================================================

The landing checks run in both modes. They fail on a constraint that
matches nothing, an unclocked register, a clock loop, an endpoint that no
mode times, an illegal placement or macro, and a supply net with an
unconnected shape. A pin that ``check_setup`` lists as unconstrained but
that a path delay exception times, such as the first stage of the link
reset synchronizer, counts as timed. ``check-floorplan`` holds the placed
DEF and the settings to the specification's utilization, pin sides,
keep-outs, macro orientations, scan chains and top routing layer, level by
level.

Scan
----

Synthesis maps every register to a DFFHQN flop in its true polarity. After
the floorplan each one is rebuilt as its SDFH twin under its own name, with
SE and SI left open, so that global placement does not see a net of ten
thousand pins. After global placement the flops are sorted by the clock port
that reaches them through the clock gates. The four chains are shared out
between the two trees so that the longest chain is shortest, and each tree's
flops are cut into bands from south to north and walked in a serpentine.
SDFHx1 has only QN, so the chains invert at every flop. A chain never ends
on the first stage of a ``sync_2ff``, and each scan output gets a buffer in
place of the tie cell that synthesis gave it. ``reports/scan_order.txt``
lists every chain in shift order for the scan shift simulation.

The repair of the router leaves nets under case analysis unbuffered, so the
stitch builds the ``scan_en`` tree itself. The SE pins are cut along the
longer side of their box into groups of at most 32, each with a BUFx4 at its
centre, and the buffers are grouped the same way up to one root.

Placed partition
----------------

These figures are from ``make dpl LEVEL=mogote_chan`` on the RTL of commit
828485b (``FIFO_DEPTH`` 12) with the functional constraints as they stood
in the working tree. Timing is at SS with ideal clocks, the constraints'
5% derates and uncertainty, scan flops and clock gates in place, and wires
estimated from placement.

==============================  =============================================
Figure                          Value
==============================  =============================================
Synthesized cells               20,551 (10,210 flops, 21 clock gates)
Vt shares of synthesis          LVT 3.3%, RVT 93.9%, SLVT 2.9%
Placed cells, with taps         23,429
Die                             62.91 × 153.90 um
Utilization after placement     53.88%
Scan chains                     clk_lnk 3,283 and 3,283, clk_core 1,822 and
                                1,822 flops
``scan_en`` tree                320, 10 and 1 buffers
clk_lnk setup WNS, TNS          +86 ps, 0
clk_core setup WNS, TNS         +116 ps, 0
Hold, worst                     −8 ps at the input port registers, left
                                to the clock tree stage
Run time, synthesis to 7_dpl    about 15 s on six threads
==============================  =============================================

The placer follows the pins. The link input and frame lock land at the west
edge (4 um from it), the FIFO storage in the middle (26 um), the compressor
east of it (37 um) and the record output register at the east edge (55 um),
as ``reports/placed_units.txt`` shows. No region or fence is needed for that.

The worst clk_lnk paths run from the link input register through the CRC-32
of 128 bits a cycle into ``u_crc.crc``, where synthesis built the XOR tree
from full-adder sum outputs. The worst clk_core path is the FIFO read
pointer's update, about twenty gates from ``u_fifo.u_rd_ptr.gray`` back
into itself. The pointer is held only as Gray code, so every cycle decodes
it, takes off the offset of the 24-step sequence, steps and wraps it, and
encodes it again. The record outputs follow at +142 ps.

.. image:: images/mogote_chan_placed.png
   :width: 200

Back end
--------

The same make runs each level on from the placed database. Every stage
times both modes, and the stages from the ECO on time one corner a pass.

=========  ==========================  =======================================================
Target     Script                      Result in ``build/LEVEL``
=========  ==========================  =======================================================
cts        ``flow/cts.tcl``            ``8_cts.odb``: clock trees (the top has its own script)
repair     ``flow/repair.tcl``         ``9_repair.odb``: input port buffers, slew, setup, hold
grt        ``flow/global_route.tcl``   ``10_grt.odb``: global routes, repair on their estimate
drt        ``flow/detail_route.tcl``   ``11_drt.odb``: detailed routes
eco        ``flow/eco.tcl``            ``12_eco.odb``: repair on extracted parasitics
fill       ``flow/fill.tcl``           ``13_fill.odb``: fillers in every Vt in use
final      ``flow/final.tcl``          ``final.odb``, DEF, netlist, SPEF, final timing
gds        ``flow/gds.py``             ``final.gds``, merged with the cells and macros
views      ``flow/views.tcl``          ``LEVEL.lef`` and ``LEVEL_{SS,TT,FF}.lib`` for the parent
handoff    ``flow/views.tcl``          ``build/handoff/LEVEL``: every view of the level for chip
                                       integration (see Hand-off)
=========  ==========================  =======================================================

The detailed route and every ECO pass stop with an error when the router
leaves a marker or a wiring fault, so a layout that cannot pass the routing
checks never reaches the GDS. ``make LEVEL=mogote_tag gds`` runs the top
end to end from an empty folder on the partition's views, which must be
built first (``make LEVEL=mogote_chan gds views``).

Repair, routing and the ECO read a level's constraints and, where the level
names them in ``FLOW_SDC_FUNC`` and ``FLOW_SDC_SHIFT``, an SDC of the flow's
own for that mode. The final timing leaves them out. Flat timing counts the
port budgets from another of the top's registers than the top's own timing
on the partition's views, and at grade 2 that register's clock came up to
20 ps earlier. So the tops repair the scan inputs into their own registers
against a hold budget 12 ps earlier than the constraints give
(``flow/mogote_tag/shift_hold.sdc``), and grade 2 repairs its host ports
against setup budgets 25 ps tighter (``flow/mogote_tag/host_ports.sdc``),
since sign-off, counting from yet another register, read ``m_axi_wready``
into the drain 3.5 ps short where the flow passed it.

The partitions' timing views carry no scan arcs, so at the top a path from a
scan input port into a partition ends untimed at the partition's pin, and
neither the top's timing nor sign-off sees its hold; only flat timing does.
A level can name a script in ``FLOW_HOLD_TCL`` that the repair stage and
each ECO pass source once their parasitics are in place. The tops' script
(``flow/mogote_tag/scan_hold.tcl``) holds each such path with a minimum
delay to the time at which the partition's own budgets let its scan inputs
change: the early clock arrival at the partition's ``clk_core`` pin plus
the partition's latency from its FF view, with 10 ps to spare. Hold repair
then pads these paths like any other.

The ECO stage runs one pass for each entry of ``ECO_CORNERS``, each on the
database of the one before. A pass loads one corner, as sign-off times, or
several named with commas (``SS,FF``), so that hold repair at FF sees setup
at SS. Where a level sets ``ECO_HOLD_CORNERS``, only the passes at those
corners repair hold. A pass named ``FF/pins`` mends the hold misses that are
left, one by one: it puts an ``ECO_HOLD_PIN_BUFFER`` before the gate input by
which the miss's path enters the gate that drives the endpoint, so that the
gate's other inputs keep their delay, then legalizes it with every other
cell held and routes the touched nets again. Grade 2's top runs ``SS TT FF
SS,FF FF/pins``, with hold repaired at FF alone (the run record of release
1.4, Layout, says why), and grade 1's runs ``SS TT FF``.

The repair stage puts a buffer at every input port that switches and keeps
both the buffer and the port's net untouched. Setup repair otherwise
bypassed the buffers of ``m_axi_wready`` and ``m_axi_awready``. Nets that
an earlier stage already keeps untouched take no buffer, since inserting one
there stops the resizer. At the top, the stitch stage also keeps a buffer at
each output that a partition drives (``pcsN_xoff``), in the port column
west of the partitions, and at each other output that a gate drives (the
AXI4-Lite valids, which the register reset pin gates), next to its pin.

``make signoff`` removes the build folders of every level of release 1.5,
of its sources and ``build/handoff``, builds the partition through its
views, the grade 1 top ``mogote_tag_v1_5`` through its GDS, then grade 2's
partition and top (see Speed grade 2), writes the four hand-off folders and
runs the four whole sign-offs, each into its own folder under
``build/signoff/``, in two waves that fit the machine's cores and memory:
the two partitions, then the two tops. A top reads its partition's run for
its power and levels checks, so no top starts before the partitions' runs
have ended. It then runs ``make checks``, which runs every own check on all
four levels. It runs every sign-off and the checks even where one fails, and
fails if any of them did. A whole run of a top takes more than an hour, so
it is not part of CI.

A level can name scripts of its own in its ``config.mk`` (``FLOORPLAN_SCRIPT``,
``PDN_SCRIPT``, ``STITCH_SCRIPT``, ``PICTURE_SCRIPT``, ``CTS_SCRIPT``, with the
settings that they add in ``FLOORPLAN_VARS_LEVEL`` and the like), as the top
does for its floorplan, grid, stitch and clock tree.

Functional ECO
--------------

This section describes release 1.1, whose layout releases 1.3 to 1.5 no longer
build; its scripts run as described at commit 8d3cc29. Release 1.1 changes one register rule (host buffer writes outside idle are
refused) as an ECO on the routed 1.0 top, which stays as it was: ``make
LEVEL=mogote_tag gds`` still builds release 1.0 byte for byte. The level
``mogote_tag_eco`` (``flow/mogote_tag_eco/config.mk``) takes every setting of
the top and builds in ``build/mogote_tag_eco``.

=================  ==========================  ===============================================
Target             Script                      Result
=================  ==========================  ===============================================
eco-source         ``eco/eco.mk``              ``build/eco/src``: ``rtl/``, ``tb/`` and
                                               ``design.json`` with ``eco/rtl.patch`` and
                                               ``eco/tb.patch`` applied
synth              ``tools/synth.tcl``         ``1_synth.v`` of the patched RTL, by the same
                                               step as 1.0
patch              ``flow/eco_derive.tcl``,    ``patch/patch.tcl``: the 1.0 synthesis netlist
                   ``flow/eco_patch.py``       taken to the new one in a scratch session, and
                                               the cells added, removed and rewired
eco                ``flow/eco_apply.tcl``      ``12_eco.odb``: the patch on the 1.0 top's
                                               ``final.odb``, placed and routed
fill, final, gds   as for the other levels     ``final.*`` of the ECO top
=================  ==========================  ===============================================

Both netlists of the patch stage come straight from synthesis, so they
differ in function only, not in scan, clock tree or repair. The ECO stage
replays the patch on the routed database by cell and net name. It sweeps
the gates that drive nothing afterwards, takes the fill out, puts each new
cell at the centre of the cells that it connects and legalizes the new cells
with every 1.0 cell held (status ``FIRM``). It fails if any 1.0 cell moved.
Only the nets whose pins changed lose their wires, and the incremental
global route and the detailed route wire them again. The fill stage then
fills the rows as before, and a gap that no new cell touched gets the same
filler cells under the same names. A patch that needed a new flop would have
to be stitched into the nearest chain by hand, since the stage adds no scan;
this one adds none. The ECO is signed off by
``signoff/mogote_tag_eco.toml``, whose ``[frozen]`` table starts from the
1.0 top's final DEF (runs/eco_1_1.rst).

Releases 1.3 to 1.5
-------------------

Release 1.3's RTL and bench are release 1.1's with the patches of
``v1_3/`` applied, release 1.4's are release 1.3's with the patches of
``v1_4/`` applied, and release 1.5's are release 1.4's with the patches of
``v1_5/`` applied. ``make v1_3-source`` (``v1_3/v1_3.mk``) copies release
1.1's sources from ``build/eco/src``, applies ``v1_3/rtl.patch`` and
``v1_3/tb.patch`` and writes the design description of the copy into
``build/v1_3/src``, again only when an input's content changes. ``make
v1_4-source`` (``v1_4/v1_4.mk``) does the same from that copy with
``v1_4/rtl.patch`` and ``v1_4/tb.patch``, into ``build/v1_4/src``, and ``make
v1_5-source`` (``v1_5/v1_5.mk``) from that one with ``v1_5/rtl.patch`` and
``v1_5/tb.patch``, into ``build/v1_5/src``. Release 1.5 changes the partition
too (the frame pulse ``ev_frame``), so the partition's flow and its design
description (``designs/mogote_chan.json``) read the partition's RTL from
that copy, and the partition is tested in release 1.5's top and bench. The
grade 1 top of release 1.5, ``mogote_tag_v1_5`` (``flow/mogote_tag_v1_5/config.mk``),
takes every setting of the top, reads its RTL from that copy and keeps the
1.0 top's outline through ``CORE_SITES``. It is laid out from its RTL by the
same stages, not patched onto an earlier layout, and signed off by
``signoff/mogote_tag_v1_5.toml`` with the top's limits. The tops of
releases 1.3 and 1.4, ``mogote_tag_v1_3`` and ``mogote_tag_v1_4``, stay in
the tree outside ``make signoff`` and CI; their layouts run as described at
commits 6a542e0 and bb92f19, since their RTL has no frame pulse and today's
partition has.

Speed grade 2
-------------

The grade's two levels, ``mogote_chan_grade2`` and ``mogote_tag_grade2``
(*Mogote-TAG speed grade 2*), build in their own folders with the stages and
scripts of grade 1. The grade 2 top keeps its cells out of the gaps between
partitions (``PARTITION_GAP_BLOCKED``, see the floorplan document). Each level's ``config.mk`` includes grade 1's and changes
only what the grade needs: the constraints, and at the top the sources, the
partition it reads (``build/mogote_chan_grade2``), the clock gates that the
tree script copies and the own checks' settings. The partition's RTL is
grade 1's, release 1.5's copy. Its placement hold margin is 1 ps, since with grade 1's 3 ps
its hold repair spent 8.2% of the cell area against the 8% limit.

The grade's sources are made, not kept as a copy, so that they follow
grade 1 and show the grade's change whole. ``make grade2-source``
(``grade2/grade2.mk``) copies release 1.5's sources from ``build/v1_5/src``,
lays the grade's modules from ``grade2/rtl`` over them, applies
``grade2/tb.patch`` to the bench and writes both design descriptions at the
grade's periods with ``grade2/design.py``, into ``build/grade2/src``. It
remakes the copy only when the content of an input changes. We keep the
changed modules whole, not as a patch, because they are new
microarchitecture that a reader reviews as modules, and ``make grade2-diff``
shows each against grade 1's. The bench patch changes only the clock
generation, and the design descriptions give each clock's period as both
period and target, since sign-off runs the workload at those periods for
power and IR drop. The patch in full:

.. include:: ../grade2/tb.patch
   :literal:

The grade's unit benches (``make grade2-tests``, ``tests/grade2``) run the
changed units against grade 1's, and ``make grade2-test-cases`` shows
each of them failing on a copy of its unit with one fault.

Hand-off
--------

Chip integration places the top as a hard block, four times. ``make
handoff`` writes for one level a folder ``build/handoff/LEVEL`` with every
view of it, each from the level's final files, and ``make handoff-all``
writes the partition's, grade 1's top's and grade 2's partition's and
top's, each partition first. Release 1.5 hands off
``build/handoff/mogote_tag_v1_5`` and ``build/handoff/mogote_tag_grade2``. ``make signoff`` runs it after the top's
GDS, so a clean build always leaves the hand-off that matches its sign-off.

=========================  =============================================================
File                       Written by
=========================  =============================================================
``LEVEL.gds``              a copy of ``final.gds``
``LEVEL.lef``              ``write_abstract_lef -bloat_occupied_layers`` on ``final.odb``:
                           pins with their layers, supply pins, and obstructions on every
                           layer in use over the whole outline
``LEVEL_{SS,TT,FF}.lib``   ``write_timing_model`` on ``final.odb`` with ``final.spef``,
                           one corner a session
``LEVEL.v``                a copy of ``final.v``
``LEVEL.spef``             a copy of ``final.spef``
``LEVEL.func.sdc``,        copies of the level's constraints
``LEVEL.shift.sdc``
``manifest.txt``           the SHA-256 of each view and of the files it was made from
=========================  =============================================================

The hand-off never starts the flow. Its stamp hashes the final files, the
constraints, the view script, the partition's views (at the top) and the
specification's limits, and names none of them as a prerequisite, so a
folder that holds only a level's final files serves as ``BUILD``, for
example ``make LEVEL=mogote_tag BUILD=DIR PARTITION_DIR=CHAN_DIR handoff``.

Each Liberty file is written in a session that has loaded one corner only.
With several corners loaded, the fast view gets the slow corner's clock to
output, which hides hold misses in the parent. The constraints are the
functional ones without their ``set_driving_cell`` lines, because the timing
model counts a clock port's driving cell into every arc, as the partition's
views already do. The generator writes a header comment into the top's
Liberty that names what rests on the SRAM, which has a typical view only.
It traces every port to its first or last registers and lists the ports
whose paths start or end at an SRAM pin (there are none), names the
``minimum_period`` of ``clk_core`` as an estimate, and states the SRAM's
assumed power, which it reads from the specification's limits and without
which it stops. The partition's hand-off Liberty and LEF came out byte for
byte equal to its flow views, from the same script.

The kit gives one set of extraction rules (a single density model), and the
flow extracts with it, so each level has one SPEF and it serves all three
corners. There is no second RC corner to hand off.

The timing model leaves the 5% derate of the constraints out of its delay
arcs but keeps it in its setup and hold checks. The read-back check below
therefore times the model with the level's derates, as a parent must. A
trial of the check without them found the top's outputs 18.7 to 33.3 ps
better at SS, and 9.6 to 18.1 ps at FF, than in the netlist, while its
inputs agreed to the picosecond.

Read-back tolerance
~~~~~~~~~~~~~~~~~~~

``make check-handoff`` (see the *Mogote-TAG target checks*) compares the
port slack of each level's Liberty with that of its netlist with
parasitics, flat at the top, for setup and hold at every corner. Both
sessions read the level's functional budgets counted from the clock edge at
the port, as a parent times the block, without driving cells and with the
level's derates. The difference may be 5 ps either way, which we derive
from both ends.

The check is there to catch a view that no longer stands for its netlist.
The smallest such fault that we know of is the derate above, which moves an
output by 9.6 ps at FF. A view of another corner moves most ports by 30 to
360 ps at FF (120 of the top's 134 slacks there, ``make case-handoff``;
a few short register-port inputs move less), and a driving cell counted into every
arc by about 25 ps on ASAP7, as the sign-off command's notes on levels
give. Half of the smallest is 4.8 ps, which we round to 5 ps, and that
still catches each of them.

What the model cannot give exactly is small. Its tables are interpolated
between load points, it holds one arc an edge for all the paths of a port,
and at the top the PCS paths pass through the partition's own model. On the
signed-off views the partition's 60 slacks came within 0.31 ps of its
netlist, and the top's 78 within 3.75 ps, all of them within 0.75 ps on the
optimistic side. The worst, setup of ``s_axil_awvalid`` at SS, is
pessimistic. The check now compares every port but the clocks and the scan
ports, each bus at both ends. On the views of the clean build of commit
55c2644 the partition's 135 slacks came within 0.31 ps and the top's 402
within 3.66 ps, none more than 0.76 ps on the optimistic side (setup of
``pcs1_rx_data[127]`` at TT). A bound that the constraints set without
clock latency, as on the resets, is compared with the latency counted,
since a Liberty arc holds the clock's insertion inside the block; taken
without it, the two resets of the top read 193 to 370 ps apart. So 5 ps leaves room for the model's own error and is below
every fault that the check is meant to find. The check covers ``func``
only, since the Liberty is written in that mode.
