# Mogote-TAG

Mogote-TAG is a four-channel lossless trace aggregator for an emulator debug
interconnect, built in ASAP7 with a 1.0625 GHz core. Each channel partition
(`mogote_chan`, hardened once and placed four times) locks onto 128-bit link
words at 1 GHz, checks each frame's CRC-32, moves the frames into the core
clock through a 12-entry asynchronous FIFO and compresses each frame against
the one before it. The top (`mogote_tag`) merges the four record streams in
cycle-tag order, packs them into a ring of 512 rows of 512 bits held in eight
fakeram_256x128 macros, and drains a trigger window to host memory over a
256-bit AXI4 write master. Registers sit on an AXI4-Lite slave. Speed
grade 2 is the same block at a 1.129 GHz core for links 1/16 faster
(`mogote_chan_grade2`, `mogote_tag_grade2`).

<img src="doc/images/mogote_tag_eco_routed.png" alt="routed top of release 1.1: four partitions west, two SRAM columns east" width="160">
<img src="doc/images/mogote_tag_grade2_routed.png" alt="routed top of speed grade 2, on grade 1's floorplan" width="160">

**Version 1.2, speed grade 2.** A chip whose PCS runs its link words 1/16
faster needs the block at clk_lnk 1.0625 GHz (941.18 ps), clk_core
1.12890625 GHz (885.82 ps) and clk_cfg at half the core (1771.64 ps). The
clock ratios are grade 1's, so every rate, queue depth and cycle count
holds, and the grade keeps release 1.1's function, registers, ports, outline
and partition column. It takes 55.4 ps from every core path, while the host
ports keep their 612 ps (the bridge's distance across the die), so flow
settings alone could not close it: release 1.1's RTL at the grade's clocks
missed setup by 18.8 ps on 320 endpoints at global route (runs/grade2.rst).
Three units changed in the RTL, each specified, reviewed from the documents
alone and tested before layout (doc/grade2.rst, doc/design_review.rst G1 to
G19): the host write master leaves through a two-entry output buffer, so a
ready input only selects between registered next values of a few flops; the
ring's full flag is a compare of a register with constants, without a cycle
more to the trigger's freeze; and the merge picks on registered pairwise
order bits, with one stated stall for a new head, which the Murphi pick
model checks (`make model`). The partition's RTL is grade 1's. The grade's
modules stand whole in grade2/rtl and are laid over release 1.1's sources by
`make grade2-source`, with a bench patch that changes only the clock
generation (doc/flow.rst, Speed grade 2).

Release 1.2 is signed off. On commit 41ab0ac, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone beside the specification's lock,
with an empty build folder, rebuilt all five levels (the partition, the 1.0
top, the ECO top and grade 2's partition and top) byte for byte as the
working build and their run records, and ran the release run of each, the
two partitions first, then the grade top beside the 1.0 top, then the ECO
top. All five ended `SIGNOFF PASS` with nothing pending: grade 2's
partition with 28 items and its top with 30, grade 1's partition with 28,
the 1.0 top with 30 and the ECO top with 31. Every own check passed on all
five levels at the end of that run (44 checks), and the target exited 0
after 2 h 37 min (runs/release_1_2.txt, runs/grade2.rst, Clean build). The
first clean build, of commit 4c8348c, had failed only the 1.0 top's levels
and record items, because that top started beside its partition's run;
the waves of `make signoff` fixed that. The figures below are those of the
grade's runs, which equal the whole runs' on the working build of commit
8265845 (`runs/signoff.csv`). The commits after 41ab0ac add the line-rate
skew probe (`make skew-probe`, runs/skew_probe.rst), correct the
specification's mid-traffic skew figure from 30 to the measured 28, and
change documents and run records; no input of the flow or of any sign-off
changed. The hand-off of grade 2 is `build/handoff/mogote_tag_grade2`,
beside the grade's partition's. The second picture is the grade top's final
DEF, drawn by the top's picture script (`make LEVEL=mogote_tag_grade2
picture-routed`).

**Version 1.1.** Release 1.1 is a functional ECO on the signed-off 1.0 top.
A write of `HOST_BASE_LO`, `HOST_BASE_HI` or `HOST_SIZE` while
`STATUS.WIN_STATE` is not idle is now refused with SLVERR, the register
keeps its value and the drain sees nothing of it. In 1.0 such a write
restarted the host buffer under open bursts, whose responses then moved
`HOST_HEAD` past rows they had not written. Two more changes came with it:
`WIN_STATE` reads open from the cycle after a trigger fires (it read idle
for one cycle), and the drain plans no burst during a register reset, which
in 1.0 could address one burst outside the host buffer. The specification
gives every case cycle by cycle (doc/interface.rst, Host buffer writes), and
a design review of the change is in doc/design_review.rst. The ECO adds 16
cells in free sites of the 1.0 layout and moves none (runs/eco_1_1.rst).
The hand-off of release 1.1 is `build/handoff/mogote_tag_eco`.

Every level is signed off. On commit 5176d4d, `make signoff` in a fresh
clone beside the specification's lock, with an empty build folder, rebuilt
the partition, the 1.0 top and the ECO top, their hand-off views and the
project's checks, and all three whole sign-offs ended `SIGNOFF PASS` (the
ECO's with 31 items passed, its frozen table and goals among them). The
partition's and the 1.0 top's final DEF, netlist and GDS came out byte for
byte those of release 1.0, and the ECO top's those of the working build
that the run records describe. The release runs (`signoff run --release`) of the partition and of the ECO
top on the same commit and build also ended `SIGNOFF PASS`, with nothing
pending (runs/release_1_1.txt). A first try of the ECO top's release run
beside the three whole runs was stopped when the machine ran out of memory,
and it was run again alone. The figures below are from
that build (runs/eco_1_1.rst, Clean build), and the picture is drawn from
the ECO top's final DEF. The commits after 5176d4d change documents, run
records, tools/README.rst, the picture and the ECO level's picture setting,
and no input of any sign-off.

Release 1.0 stands as it was: its RTL, testbench, constraints and the
scripts and settings of its stages are unchanged (`git diff 55c2644 -- rtl
tb constraints design.json designs` is empty), and `make` rebuilds its
layouts byte for byte (runs/clean_signoff.rst).
The ECO's RTL and bench changes are patches in eco/, applied to a copy under
build/eco/src.

## Targets and results

### Speed grade 2

Figures of the grade's release runs in the clean build of commit 41ab0ac
(`build/signoff/mogote_chan_grade2`, `build/signoff/mogote_tag_grade2`),
the same as in that of 4c8348c,
equal to its whole runs on the working build, and of `make checks` on the
working build, whose layouts are byte for byte the clean build's; beside
grade 1's top of release 1.1 from its clean build.
Limits are the grade's where they differ.

| Target | Limit | Partition, grade 2 | Top, grade 2 | Top, release 1.1 | From |
|---|---|---|---|---|---|
| Clocks core / link / cfg | | 885.82 / 941.18 ps | 885.82 / 941.18 / 1771.64 ps | 941.18 / 1000 / 1882.36 ps | constraints |
| Setup slack, SS, func / shift | >= 0 | +71.1 / +415.0 ps | +20.3 / +317.9 ps (SRAM paths: *estimate*) | +14.7 / +283.4 ps | sign-off slack |
| Hold slack, worst corner | >= 0 | +2.9 ps (FF) | +5.8 ps (FF) | +6.2 ps | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 4.72% | 2.35% | 2.37% | make check-hold |
| Hold slack at TT | >= 0 | +12 ps | +12 ps | +11.4 ps | make check-hold |
| Clock skew within a domain | <= 80 ps | 20.2 ps | 41.7 ps | 48.2 ps | make check-clocks |
| Skew through the hierarchy | <= 100 ps | | 44.8 ps (SS) | 53.2 ps | make check-clocks |
| Insertion delay | <= 350 ps / <= 595 ps | 239.4 ps | 410.2 ps (partitions 211.4 ps) | 442.7 ps | make check-clocks |
| Gray pointer bus skew | < 442 ps (grade 1: 470) | 78.9 ps | | | make check-gray |
| SLVT share of cells | <= 35% | 0.27% | 9.56% | 9.26% | make check-slvt |
| Utilization (placed) | 54% / 52% | 53.9% | 52.0% | 51.9% | make check-geometry |
| Outline | 9,590-9,780 / 112,800-115,100 um² | 9,682 um² | 113,953 um², grade 1's | 113,953 um² | sign-off goals |
| Static IR drop | 1% / 2% | 0.18% | 0.90% *estimate* | 0.90% | sign-off ir |
| Power, workload at TT | | 5.78 mW | 106.91 mW *estimate* | 102.85 mW | sign-off power |
| Router and DRC markers, LVS | 0, clean | 0 / 0, pass | 0 / 0, pass | 0 / 0, pass | sign-off routing, drc, lvs |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 28,600 | 27,972 | sign-off size |
| XOFF after the write that reaches the mark | <= 4 link clocks | | 3 (margin 1) | 3 | make check-latency |
| Trigger to the ring's freeze | <= 4 core cycles | | 4 (margin 0) | 4 | make check-latency |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100% / 99.0% | 99.6% / 99.3% | 99.6% / 99.3% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 90% | 100% / 90% | 100% / 100% | sign-off mutants |
| Flat timing across the hierarchy | >= 0 | | setup +22.1 ps (SS), hold +4 ps (FF) | +18.8 / +3.4 ps | make check-flat |
| Scan shift, chains and XOFF held | all | 4 chains | 20 chains, XOFF high on 6,582 edges | 20 chains | make check-scan |
| Control outputs unknown after reset | 0 | | 0 of 14 | 0 of 14 | make check-xcheck |
| Partition ports through a flush | 0 cycles | | 0 in 13 flushes, 184 core resets | 0 | make check-flush |
| Hand-off views read back | within 5 ps | 0.39 ps (135 slacks) | 1.16 ps (402 slacks) | 3.65 ps | make check-handoff |

### Releases 1.0 and 1.1

Every figure is from the clean build of commit 5176d4d: sign-off's
figures from its whole runs (`build/signoff/mogote_chan`,
`build/signoff/mogote_tag_eco`), the others from `make checks` at the end of
the same `make signoff`. The partition column is unchanged from release 1.0.
Where the ECO top differs from the 1.0 top, the 1.0 figure follows in
brackets.

| Target | Limit | Partition | Top, release 1.1 (ECO) | From |
|---|---|---|---|---|
| Setup slack, SS, func / shift | >= 0 | +106.1 / +443.4 ps | +14.7 (+18.0) / +283.4 ps (SRAM paths: *estimate*) | sign-off slack |
| Hold slack, worst corner | >= 0 | +3.7 ps (FF) | +6.2 ps (FF) (SRAM paths: *estimate*) | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.76% | 2.37% | make check-hold |
| Hold slack at TT | >= 0 | +12.2 ps | +11.4 ps | make check-hold |
| Clock skew within a domain | <= 80 ps | 20.4 ps | 48.2 ps | make check-clocks |
| Skew through the hierarchy | <= 100 ps | | 53.2 ps (SS) | make check-clocks |
| Insertion delay | <= 350 ps / <= 595 ps from the top root | 230 ps | 442.7 ps (partitions 202.8 ps) | make check-clocks |
| Gray pointer bus skew | < 470 ps | 93.8 ps | | make check-gray |
| SLVT share of cells | <= 35% | 0.09% | 9.26% (9.27%) | make check-slvt |
| Utilization (plan's definition, placed) | 54% / 52% | 53.9% | 51.9% | make check-geometry |
| Outline, goal of the frozen RTL | 9,590-9,780 / 112,800-115,100 um² | 9,682 um² | 113,953 um² | sign-off goals |
| Aspect ratio, channels between partitions | 2.5:1, <= 12 um | 2.498 | 9.97 to 10.02 um | make check-geometry |
| Routing layers | M1-M6 / M1-M7 | pass | pass | sign-off routing |
| Static IR drop | 1% / 2% | 0.18% | 0.90% *estimate* | sign-off ir |
| Power, workload at TT | | 5.37 mW | 102.85 mW *estimate* | sign-off power |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| LVS | clean | pass | pass | sign-off lvs |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 27,972 (28,009) | sign-off size |
| XOFF after the write that reaches the mark | <= 4 link clocks | | 3 | make check-latency |
| Trigger to the ring's freeze of the window's first row | <= 4 core cycles | | 4 | make check-latency |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100% / 99.0% | 99.6% / 99.3% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85% (one more survivor caught by make check-flush) | 100% / 100% on the patched RTL | sign-off mutants |
| Partition ports through a flush: no backlog, no lock right after a core reset | 0 cycles | | 0 in 61 flushes and 228 core resets, 12 runs | make check-flush |
| Flat timing across the hierarchy | >= 0 | | setup +18.8 (+17.7) ps (SS), hold +3.4 ps (FF) | make check-flat |
| Scan shift, chains and XOFF held | all | 4 chains | 20 chains, XOFF high on 6,582 edges | make check-scan |
| Control outputs unknown after reset | 0 | | 0 of 14 | make check-xcheck |
| Hand-off views read back, port slack against the netlist | within 5 ps | 0.31 ps (135 slacks) | 3.65 (3.66) ps (402 slacks) | make check-handoff |
| ECO: cells added, removed, moved, resized | goals 40, 20, 0, 0 | | 16, 0, 0, 0 | sign-off frozen, goals |
| ECO: nets rerouted | goal 150 | | 46 | sign-off frozen |
| ECO: 1.0 layout kept (ports, pins, order, outline, placement, clock tree) | unchanged | | pass, 6 of 6 items | sign-off frozen |

Figures marked *estimate* rest on the SRAM's typical-only timing view or on
the 5 mW that each SRAM is assumed to draw (the specification's limits
state it). Paths that touch an SRAM are timed with a 10% derate on its view,
and 64 mW of the top's power is the SRAMs'. doc/integration.rst says which
views and arcs this touches.

## What is closed and what is open

Speed grade 2. Closed: both grade levels' whole sign-offs (`SIGNOFF PASS`,
working build of commit 8265845) and every own check on both at the grade's
targets; the grade's unit benches (`make grade2-tests`: the ring equal to
release 1.1 in every cycle, the drain under random AXI back-pressure and in
lockstep, the merge against release 1.1) and each of their 22 cases failing
as it must (`make grade2-test-cases`); the grade's Murphi pick model and its
self-checks (`make model`); CI with the grade's lock, design, bench,
coverage, mutants, unit benches, partition flow, equivalence and early
sign-off. `signoff/pending` is empty, and no locked limit was found to
misstate the requirements. The clean `make signoff` of commit 41ab0ac
rebuilt all five levels byte for byte and ended `SIGNOFF PASS` in every
release run, with nothing pending (runs/release_1_2.txt), and every own
check passed on all five. The line-rate skew probe measured the figures that
grade 2's chapter had estimated (27 from the start of traffic, 30 in
mid-traffic) and found the specification's mid-traffic figure for grade 1
too high (28, not 30), which is now corrected; it passes on all three
releases, and fails its judge's two bad inputs (`make skew-probe-cases`).
CI (`.ci/run`, 19 steps, now with the skew probe) passed 19 of 19 on a
fresh clone of commit e2fb327 in 20 minutes, with an empty `HOME`. Open:
nothing of the release; the weaknesses below stand.

Weaknesses of grade 2 that stand:

- Sign-off's mutant draw on the locked bench left two mutants of the grade's
  lines alive (the ring's full flag for an arriving row, and a join verdict
  of channel 3's second entry). The project's own unit benches kill both and
  the 15 like them (`make grade2-test-cases`), but sign-off's bench cannot
  take a new test, since it is locked.
- Line rate at the grade holds for 27 link cycles of arrival skew from the
  start of traffic, one less than release 1.1, and 30 in mid-traffic, as
  `make skew-probe` measured them (runs/skew_probe.rst). The workload's 26
  link cycles stay inside both. The probe runs in our simulator, at the
  testbench's fixed clock phases and with no frequency offset between links.
- The trigger's freeze still measures exactly 4 core cycles, no margin.
- The bench waits in ns, so at the grade's clocks the windows and registers
  runs no longer reach the XOFF mark, and the latency check measures XOFF in
  seven runs instead of nine.
- The grade's margins at SS are thinnest on the host ports' outputs (write
  data +25.6 ps in the flow's report) and on the partition's hold at FF
  (+2.9 ps at sign-off), and the partition needed a hold margin of 1 ps in
  placement to keep its hold cells under 8%.
- Power, IR drop and every SRAM path rest on the SRAM's typical-only view,
  as at grade 1.

Releases 1.0 and 1.1. Closed: every sign-off item at every level (the partition, the 1.0 top and
the ECO top) in the clean build's whole runs, and every target check of the
project's own on all three. `signoff/pending` is empty. Release 1.1 closed
the host buffer write that 1.0 left undefined: it is refused outside idle,
every case where it meets a change of state is specified and tested at the
ports (`test=host_writes`), and the bench's host run now checks the refusal
instead of relying on timing. The change's design review and its tests found seven
faults in the documents and two in the RTL, all fixed (doc/design_review.rst,
H0 to H8). Each own check still fails on its bad input: `make check-cases`, run on the
working build after the clean build, saw all 15 cases fail as they must. CI
(`.ci/run`, now 11 steps with the ECO configuration's lock, design, bench,
coverage and mutants) passed 11 of 11 on a fresh clone of commit afb4411
with an empty `HOME`.

Release 1.0 closed the last open points of its first pass: the top's hold
cells, traced to scan hops between clock leaves and cut from 6.91% to 2.37%
by reordering the chains along the clock tree (runs/scan_reorder.rst); the
two latency targets (XOFF 3 link clocks, trigger freeze 4 core cycles,
`make check-latency`); a directed test for every surviving mutant of the top
(runs/mutants.rst); the partition's backlog during a flush, caught by
`make check-flush`; the hand-off views, built by `make handoff-all` and read
back by `make check-handoff`. The RTL was frozen at commit 8d81548 (doc/plan.rst,
RTL freeze).

Weaknesses that stand:

- Four of the partition's surviving mutants (entry 5's clock gate on the
  falling edge, a settle count of one cycle, an overflow raised while the
  link side is stopped, the record register's gate enable stuck on) were
  traced through the RTL and judged to change nothing at the partition's
  ports in zero-delay simulation, or only what the interface leaves free.
  That is a reading, not a proof (runs/mutants.rst). The fifth (backlog
  during a flush) is caught only by the project's own check, not by
  sign-off's bench.
- The bench's test that catches the top's mutant in the FIFO reset
  handshake reads `STATUS` at a cycle set from today's reset timing. A
  longer reset path could let that mutant survive sign-off's mutation check
  again. `make check-flush` judges the same rule at the partitions' ports in
  every cycle and fails on that mutant, but it is the project's own check,
  outside sign-off.
- A window that opens while `HOST_SIZE` is 0, or that is open when a
  register reset takes `HOST_SIZE` to 0, waits until a core reset, since
  `HOST_SIZE` can no longer be written. The specification says so and the
  bench tests it, but a programming slip can stop the links' capture until
  `rst_core_n` (doc/design_review.rst, H2). An exit would need a copy of the
  host buffer in the drain, more than this ECO carries.
- Sign-off's mutant draw has no mutant on the lines that the ECO adds. The
  bench's record changed each of those 11 lines by hand and ran every run:
  5 were caught without the new run and 11 with it (runs/eco_tests.rst).
  That is our own trial, not sign-off's figure.
- The new run's register reset sweep depends on the host model holding a
  burst address; a drain that planned at other cycles could move the
  critical cycle out of the sweep (runs/eco_tests.rst).
- Release 1.0 keeps the faults that 1.1 fixes: the host buffer write under
  open bursts, the idle cycle of `WIN_STATE` after a trigger and the burst
  that a register reset can address outside the host buffer.
- The rerouted nets of the ECO were not estimated before its first run, and
  its worst setup path at SS (`u_ring.ring_full`, through the drain's plan)
  lost about 3 ps to the register reset guard.
- The trigger's freeze measures exactly the limit of 4 core cycles, so it has
  no margin. XOFF has one link clock.
- Line rate holds for 28 link cycles of arrival skew from the start of
  traffic and 28 in mid-traffic, well under the plan's estimate, as `make
  skew-probe` measured them (runs/skew_probe.rst). The specification gave 30
  in mid-traffic, by reasoning, until the probe measured 28 with link 0
  paused; it has been corrected. At 40 cycles the workload measured 98.8%.
- Power, IR drop and every path through an SRAM rest on the SRAM's
  typical-only view and its assumed 5 mW, so they are estimates.
- The hand-off has one SPEF for all corners, since the kit has one set of
  extraction rules. The Liberty's clock-to-output arcs leave out the 5%
  derate, which the parent must apply. The Liberty cannot carry the
  resets' bound of 500 ps to their synchronizers, which leaves out clock
  latency: its arcs for them hold the clock's insertion (doc/integration.rst).
  The read-back compares every port but the clocks and the scan ports, each
  bus at both ends only, in `func` only, and the views are read back by the
  same tool that writes them.
- The flush check judges the backlog only in flushes by a link reset. It
  starts judging at a cycle of the reset taken from the RTL's reset path,
  with margin, and its 6 cycles after a core reset come from the
  synchronizers' depth, not from a figure of the specification.
- The latency check runs the bench's runs in the project's simulator, with
  four-state values, and its lists of runs expected to reach the mark follow
  the bench as it is.
- The global route stage still pads 1,606 hold buffers on endpoints that meet
  hold narrowly. The reordered chains are 9.5 mm longer than the old ones.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| eco/ | release 1.1's RTL and bench patches and their make rules |
| grade2/ | speed grade 2's whole modules (grade2/rtl), its bench clock patch, the generator of its design descriptions and its make rules |
| model/ | Python reference model (`python3 model/test_model.py`) |
| murphi/ | Murphi models of the merge protocol (`make model`) |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement, scan, clock, route and view scripts, settings by level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, their versions and which tool runs each step (tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| scripts/, tests/ | the project's own target checks and their small benches, with the grade's unit benches in tests/grade2 |
| doc/ | specification, interface, plan, floorplan, constraints, flow, checks, review, integration notes |
| runs/ | run table, run records and the recorded sign-off figures |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
the tools listed in tools/README.rst, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

    make LEVEL=mogote_chan gds views     # partition to GDS and its views for the tops
    make LEVEL=mogote_tag gds            # release 1.0 top, on the partition's views
    make LEVEL=mogote_tag_eco gds        # release 1.1 top: the ECO on the 1.0 top's final database
    make LEVEL=mogote_chan_grade2 gds views   # speed grade 2 partition and its views
    make LEVEL=mogote_tag_grade2 gds     # speed grade 2 top, on the grade's partition
    make handoff-all                     # hand-off views of every level, under build/handoff
    make signoff                         # all of the above from empty folders, five sign-offs, own checks
    make grade2-tests GRADE2_TEST_WORK=DIR   # the grade's unit benches against release 1.1
    make checks                          # the project's own target checks
    make check-cases                     # each own check on its bad input, where it must fail
    make skew-probe                      # line-rate arrival skew of each release's RTL (skew-probe-cases: its judge's bad inputs)
    make model                           # Murphi models of the merge (outside CI)

Release 1.0 is `make LEVEL=mogote_tag gds` and `build/handoff/mogote_tag`;
release 1.1 is `make LEVEL=mogote_tag_eco gds`, which builds the 1.0 top
first when it is missing, and `build/handoff/mogote_tag_eco`. Its sign-off
configuration is `signoff/mogote_tag_eco.toml`. Speed grade 2 is `make
LEVEL=mogote_chan_grade2 gds views` and `make LEVEL=mogote_tag_grade2 gds`,
whose sources `make grade2-source` writes to `build/grade2/src`, with
`signoff/mogote_chan_grade2.toml` and `signoff/mogote_tag_grade2.toml` and
the hand-off `build/handoff/mogote_tag_grade2`.

`.ci/run` runs the landing checks: the reference model's self-check, sign-off
of lock, design, bench and coverage for release 1.0 and for the ECO's
patched copy, and of lock, design, bench, coverage and mutants for speed
grade 2's copy, the grade's unit benches, the line-rate skew probe of each
release with its judge's bad inputs, the partition's flow through
placement with its constraint and supply checks, equivalence of that netlist
with the RTL, early sign-off of both levels, the floorplan and scan targets,
the latency targets and the flush check, and the same flow, equivalence and
early sign-off for the grade's partition with early sign-off of the grade's
top. The mutants of releases 1.0 and 1.1 moved out of CI to make room for
the grade's: their RTL and patches are frozen and their bench is locked, and
`make signoff` still runs them.

## Hold buffers and hold at TT

`make check-hold` is the project's hold-buffer and TT hold script. It
reports a level's hold buffer share and its worst hold slack at TT, which
sign-off does not judge. It counts as a hold cell every cell that the
repair lists in `reports/hold_cells.txt`, every cell named `hold*` and every
delay cell (`HB*`), and divides their area by that of all logic cells
(macros, taps, fill and decap left out). It then times the layout at TT
with its own parasitics, once in `func` and once in `shift`, each in a
session of its own. The limits are under 8% for the partition, under 10% for
the top and 0 ps of hold. It runs on any level's final database: `BUILD`
names a folder that holds the level's `final.def` and `final.spef` (and
`reports/hold_cells.txt` if there is one), the top also needs the
partition's views from `PARTITION_DIR`, and `CHECK_WORK` takes its logs.

    make check-hold LEVEL=mogote_chan PARTITION= BUILD=build/mogote_chan CHECK_WORK=build/checks/chan_hold
    make check-hold LEVEL=mogote_tag BUILD=build/mogote_tag PARTITION_DIR=build/mogote_chan CHECK_WORK=build/checks/top_hold

The ECO top takes `LEVEL=mogote_tag_eco BUILD=build/mogote_tag_eco`. Its
output in the clean build of commit 5176d4d:

    check-hold mogote_chan: hold_share_pct 5.76, hold_wns_ps_func_TT 12.2  PASS
    check-hold mogote_tag: hold_share_pct 2.365, hold_wns_ps_func_TT 11.4  PASS
    check-hold mogote_tag_eco: hold_share_pct 2.365, hold_wns_ps_func_TT 11.4  PASS

Each call prints one line and fails if a limit is broken or anything could
not be read (a missing file, a session that stopped, a net without
parasitics or a layout without a clock tree).
