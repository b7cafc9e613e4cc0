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

<img src="doc/images/mogote_tag_v1_4_routed.png" alt="routed top of release 1.4 at grade 1: four partitions west, two SRAM columns east" width="160">
<img src="doc/images/mogote_tag_grade2_routed.png" alt="routed top of release 1.4 at speed grade 2, on grade 1's floorplan" width="160">

**Version 1.4.** Release 1.4 mends the merge's Tail rule in both tops and
closes grade 2's hold miss across the hierarchy.

- Release 1.3's Tail rule merged a resumed channel's records ahead of a
  channel that it had stopped waiting for, when the links paused after the
  same tag and resumed at the end of the quiet time, one link a few cycles
  late, and set `ORDER_FAULT`. The rule now tells the records apart by when
  they reached their queues (specification, Tail). A record that has sat in
  its queue for the quiet time (`STALL_LIMIT` or 4,096 core cycles,
  whichever is larger, plus 64) with nothing arriving and no backlog is a
  tail record, and only a tail record that is the lowest head may pass a
  channel whose queue has been empty for 16 cycles. Order holds at any stop
  and resume, with the ring full or not, for any arrival skew under
  `STALL_LIMIT`, and the tail reaches the ring within six quiet times + 512
  core cycles of the last frame. The merge's Murphi models checked the rule
  before the RTL (`make model`, doc/merge_models.rst).
- Grade 2's flat timing missed hold by 7.8 ps from `scan_in[3]` into
  `u_chan0`, and its new layout first missed setup on the host outputs in
  flat timing. Flat timing counts the port budgets from another register
  than the top's own timing. The flow now repairs the scan inputs and, at
  grade 2, the host outputs against tighter budgets of its own, and grade
  2's timing ECO ends with a pass that times SS and FF together and a pass
  that buffers the last hold misses at the gate input that they enter by
  (doc/flow.rst).

Release 1.4's RTL is release 1.3's with `v1_4/rtl.patch`, and its bench adds
a test of the stop and resume, with one link late, at every core cycle
around the quiet time (`v1_4/tb.patch`, inside the bench's stall run); it
fails on release 1.3's RTL at both grades. Grade 2 lays its own modules, with
the same mend, over that copy. Both tops were laid out again from their RTL
on release 1.3's floorplan, grid, clock and scan plan; grade 1's top is the
new level `mogote_tag_v1_4`. The fault, tests and layouts are in
runs/release_1_4.rst. The partitions are unchanged.

The levels of release 1.4 are the partition `mogote_chan`, the grade 1 top
`mogote_tag_v1_4`, and grade 2's `mogote_chan_grade2` and
`mogote_tag_grade2`. Release 1.3's grade 1 top (`mogote_tag_v1_3`) stays in
the tree but is no longer built, checked or run in CI; it builds and signs
off at commit 6a542e0 (release 1.3). The 1.0 top (`mogote_tag`) and the ECO
of release 1.1 on it (`mogote_tag_eco`, eco/eco.mk and the functional ECO
scripts in flow/) build and sign off at commit 8d3cc29 (release 1.2).
eco/'s and v1_3/'s patches remain the first layers of release 1.4's sources.

Release 1.4 is signed off at every level by one clean `make signoff
SIGNOFF_FLAGS=--release` on commit cf3b6ec, in a fresh clone with an empty
build folder that rebuilt every level byte for byte as in the working build:
the partition and grade 2's partition ended SIGNOFF PASS with 28 items each,
and the grade 1 top and grade 2's top with 30 each, with nothing pending and
every recorded figure matched. The same run's `make checks` passed 32 of 34
own checks (see Open). The verdict lines are in runs/release_1_4.txt. The
hand-offs are `build/handoff/mogote_tag_v1_4` and
`build/handoff/mogote_tag_grade2`, and the pictures are the two tops' final
DEFs, drawn by the top's picture script.

## Targets and results

Sign-off's figures are from the release runs of that clean build
(`build/signoff/LEVEL/report.json`), the others from its `make checks`.
Limits are grade 2's where they differ. *Estimate* marks a figure that rests on the SRAM's typical-only view
or on the 5 mW that each SRAM is assumed to draw (the specification's limits
state it); doc/integration.rst says which views and arcs this touches.

| Target | Limit | Partition | Top, grade 1 | Partition, grade 2 | Top, grade 2 | From |
|---|---|---|---|---|---|---|
| Setup slack, SS, func / shift | >= 0 | +106.1 ps / +443.4 ps | +11.6 ps / +371.1 ps | +71.1 ps / +415.0 ps | +20.7 ps / +275.9 ps | sign-off slack |
| Hold slack, worst corner | >= 0 | +3.7 ps | +8.5 ps | +2.9 ps | +6.5 ps | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.76% | 2.851% | 4.716% | 3.572% | make check-hold |
| SLVT share of cells | <= 35% | 0.086% | 13.198% | 0.267% | 10.592% | make check-slvt |
| Clock skew, core domain | <= 80 ps | 20.4 ps | 62.2 ps | 20.2 ps (link) | 88.8 ps, **open** | make check-clocks |
| Insertion delay | <= 350 / 595 ps | 230 ps | 439.1 ps | 239.4 ps | 445.6 ps | make check-clocks |
| Utilization (placed) | 54% / 52% | 53.879% | 51.91% | 53.897% | 52.026% | make check-geometry |
| Outline | 9,590-9,780 / 112,800-115,100 um2 | 9,682 um2 | 113,953 um2 | 9,682 um2 | 113,953 um2 | sign-off goals |
| Static IR drop | 1% / 2% | 0.18% | 0.74% *estimate* | 0.19% | 0.94% *estimate* | sign-off ir |
| Power, workload at TT |  | 5.37 mW | 103.20 mW *estimate* | 5.81 mW | 107.64 mW *estimate* | sign-off power |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 28,843 | 20,551 | 29,233 | sign-off size |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100.0% / 99.0% | 99.8% / 99.5% | 100.0% / 99.0% | 99.8% / 99.6% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85% | 100.0% / 100% | 93.3% / 90% | 100.0% / 90% | sign-off mutants |
| Gray pointer bus skew | < 470 ps (grade 2: 442) | 93.8 ps |  | 78.9 ps |  | make check-gray |
| XOFF after the write at the mark / trigger to freeze | <= 4 link clocks / <= 4 core cycles |  | 3 / 4 |  | 3 / 4 | make check-latency |
| Flat timing across the hierarchy, setup SS / worst hold | >= 0 |  | +18.9 / +3.4 ps (func FF) |  | +12.5 / +4.0 ps (func FF) | make check-flat |
| Scan shift, chains | all | 4 chains | 20 chains | 4 chains | 20 chains | make check-scan |
| Control outputs unknown after reset | 0 |  | 0 of 14 |  | 0 of 14 | make check-xcheck |
| Partition ports through a flush | 0 cycles |  | 0 |  | 0 | make check-flush |
| Hand-off views read back | within 5 ps | 0.31 ps | 1.32 ps | 0.39 ps | 6.35 ps, **open** | make check-handoff |

## What is closed and what is open

Closed in release 1.4:

- The Tail rule's order fault, mended in both tops. The bench's new test
  (the stall run's `resume`) fails on release 1.3's RTL at both grades and
  passes on release 1.4's, and all twelve bench runs pass at both grades.
  The test of the tail's bound now waits the new bound.
- The Tail rule in the merge's Murphi models: `make model` ran 29 of 29 runs
  as expected, the three cases that broke release 1.3's rule pass, and each
  wrong variant of the rule is found (doc/merge_models.rst).
- Grade 2's hold miss across the hierarchy: `make check-flat` passes on both
  tops (grade 1 +18.9 ps setup at SS and +3.4 ps hold, grade 2 +12.5 ps and
  +4.0 ps, in the clean build's `make checks`).
- Sign-off of all four levels by one clean `make signoff
  SIGNOFF_FLAGS=--release`, with `signoff/pending` empty; no locked limit
  was found to misstate the requirements. Grade 1's top: setup +11.6 ps,
  hold +8.5 ps; grade 2's top: setup +20.7 ps, hold +6.5 ps.
- The skew probe at both grades (28 and 28 link cycles at grade 1, 27 and 30
  at grade 2, at its phases) and its judge's bad inputs. The grade's unit
  benches pass and their cases fail as they must (21 of 21).
- CI (`.ci/run`, 18 steps) passed 18 of 18 on a fresh clone of commit
  cf3b6ec with an empty `HOME`, in 27 minutes beside the clean build.
- The plan's promise of a lossless arrival skew is bounded by `STALL_LIMIT`,
  as the specification's Sizes states.

Open:

- `make check-clocks` fails on grade 2's top: the core clock reaches the
  top's own registers between 356.8 and 445.6 ps at SS, a skew of 88.8 ps
  against the limit of 80 ps (grade 1: 62.2 ps). The tree is as the tree
  stage built it on this placement; a new tree needs a new layout and
  sign-off of the top, which were not run (runs/release_1_4.rst, Own checks).
- `make check-handoff` fails on grade 2's top: its Liberty view gives
  `m_axi_bvalid` 6.35 ps less setup slack at SS than the netlist, over the
  check's 5 ps. The view is the pessimistic side; the cause was not looked
  into.
- So `make checks` passes 32 of 34 own checks in the clean build, and that
  `make signoff` exited with an error after its four sign-offs passed.

Weaknesses that stand:

- Grade 2's host ports are its thinnest margins. The host inputs' paths
  into the drain's entry registers need hold buffers in shift mode at FF,
  where every input budget starts at 0 ps, and have about 150 ps at SS in
  func. The flow closes them with the ECO passes described in doc/flow.rst,
  and its own final report reads +2.2 ps of setup at SS, where sign-off,
  with its own extraction, reads +20.7 ps.
- The flat-timing check counts the port budgets from the top's register
  nearest the mean clock arrival by its own choice, which at grade 2 lies up
  to 20 ps from sign-off's. The flow makes up for that with its own
  budgets for the scan inputs and grade 2's host outputs; the check itself
  was not changed.
- The tail of a trace now takes up to six quiet times + 512 core cycles to
  reach the ring (about 23.5 us at the default `STALL_LIMIT`), since each
  quiet period merges only the records then in the queues. Between the
  records of different channels the merge waits 16 cycles for a channel
  whose queue has just emptied.
- The bench's second tests of release 1.3 (`tail`, `rejoin`, `offset`,
  `wvalid`, `cfg_reset`) run at grade 1's link period at grade 2, because
  the locked `next_test` sets it; `resume` restores the grade's own. On
  release 1.3 the resume fault showed only with link 0 late, at 2 to 4
  core cycles before the old quiet time.
- The `empty` test catches a power-up value only where the simulator starts
  the flops unknown or at a value other than 16: in a two-state start with a
  random seed it missed the fault in 1 of 20 seeds. The `wvalid` test's limit
  of 64 core cycles is the bench's own, not a figure of the specification.
- Since release 1.3's bench the registers run no longer reaches the XOFF
  mark, so the latency check measures XOFF in eight runs at grade 1 and
  seven at grade 2.
- Sign-off's mutant draw on the locked bench left two mutants of grade 2's
  lines alive (the ring's full flag for an arriving row, and a join verdict
  of channel 3's second entry) at release 1.2. The project's own unit
  benches kill both and the 15 like them (`make grade2-test-cases`).
- The trigger's freeze measures exactly 4 core cycles, the limit, with no
  margin. XOFF has one link clock.
- The skew probe runs in our simulator, at the bench's fixed clock phases
  and with no frequency offset between links. Its figures hold at those
  phases only; the specification's figure for every phase is lower.
- Power, IR drop and every path through an SRAM rest on the SRAM's
  typical-only view and its assumed 5 mW, so they are estimates.
- Four of the partition's surviving mutants were judged, by reading the RTL,
  to change nothing at its ports (runs/mutants.rst), which is not a proof. A
  fifth (backlog during a flush) is caught only by `make check-flush`.
- A window that opens while `HOST_SIZE` is 0, or that is open when a
  register reset takes `HOST_SIZE` to 0, waits until a core reset
  (doc/design_review.rst, H2).
- The hand-off has one SPEF for all corners. The Liberty's clock-to-output
  arcs leave out the 5% derate, and it cannot carry the resets' 500 ps bound,
  which leaves out clock latency (doc/integration.rst). The read-back
  compares every port but the clocks and the scan ports, in `func` only, with
  the tool that writes the views.
- The grade 2 partition needed a hold margin of 1 ps in placement to keep
  its hold cells under 8%, and its hold at FF is among the thinnest margins
  of the release.
- `make model` needs rumur, which `.ci/run` does not install (Debian's
  package of that name served).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| eco/ | release 1.1's RTL and bench patches, the first layer of release 1.4's sources, and the make rules of its ECO layout (built up to release 1.2) |
| v1_3/ | release 1.3's RTL and bench patches over release 1.1's, and the rule that writes the copy |
| v1_4/ | release 1.4's RTL and bench patches over release 1.3's, and the rule that writes the copy |
| grade2/ | speed grade 2's whole modules (grade2/rtl), laid over release 1.4's copy, its bench clock patch, the generator of its design descriptions and its make rules |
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

    make LEVEL=mogote_chan gds views         # partition to GDS and its views for the tops
    make LEVEL=mogote_tag_v1_4 gds           # grade 1 top of release 1.4, on the partition's views
    make LEVEL=mogote_chan_grade2 gds views  # speed grade 2 partition and its views
    make LEVEL=mogote_tag_grade2 gds         # speed grade 2 top, on the grade's partition
    make handoff-all                         # hand-off views of every level, under build/handoff
    make signoff                             # all of the above from empty folders, four sign-offs, own checks
    make grade2-tests GRADE2_TEST_WORK=DIR   # the grade's unit benches against grade 1
    make checks                              # the project's own target checks
    make check-cases                         # each own check on its bad input, where it must fail
    make skew-probe                          # line-rate arrival skew at the bench's phases (skew-probe-cases: its judge's bad inputs)
    make model                               # Murphi models of the merge (outside CI)

The sources of the tops are copies that make writes before synthesis:
`make v1_4-source` (release 1.4 at grade 1, `build/v1_4/src`, made from
release 1.3's copy in `build/v1_3/src`) and `make grade2-source`
(`build/grade2/src`). The sign-off configurations are
`signoff/mogote_chan.toml`, `signoff/mogote_tag_v1_4.toml`,
`signoff/mogote_chan_grade2.toml` and `signoff/mogote_tag_grade2.toml`, and
the hand-offs are `build/handoff/mogote_tag_v1_4` and
`build/handoff/mogote_tag_grade2`, each beside its partition's. Release
1.3's grade 1 top (`make LEVEL=mogote_tag_v1_3 gds`) builds as released at
commit 6a542e0, and releases 1.0 and 1.1 (`make LEVEL=mogote_tag gds`, `make
LEVEL=mogote_tag_eco gds`) at commit 8d3cc29.

`.ci/run` runs the landing checks: the reference model's self-check,
sign-off of lock, design, bench and coverage for release 1.4's copy, and of
lock, design, bench, coverage and mutants for speed grade 2's copy, the
grade's unit benches, the line-rate skew probe with its judge's bad inputs,
the partition's flow through placement with its constraint and supply
checks, equivalence of that netlist with the RTL, early sign-off of the
partition and the grade 1 top, the floorplan and scan targets, the latency
targets and the flush check, and the same flow, equivalence and early
sign-off for the grade's partition with early sign-off of the grade's top.
The mutants of the grade 1 top are left to `make signoff`, to keep CI near
20 minutes.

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
    make check-hold LEVEL=mogote_tag_v1_4 BUILD=build/mogote_tag_v1_4 PARTITION_DIR=build/mogote_chan CHECK_WORK=build/checks/top_hold

Grade 2's levels take `LEVEL=mogote_chan_grade2` and `LEVEL=mogote_tag_grade2`
with their own folders. Their output in `make checks` of the clean
build of commit cf3b6ec:

    check-hold mogote_chan: hold_share_pct 5.76, hold_wns_ps_func_TT 12.2  PASS
    check-hold mogote_tag_v1_4: hold_share_pct 2.851, hold_wns_ps_func_TT 15.6  PASS
    check-hold mogote_chan_grade2: hold_share_pct 4.716, hold_wns_ps_func_TT 12  PASS
    check-hold mogote_tag_grade2: hold_share_pct 3.572, hold_wns_ps_func_TT 11.9  PASS

Each call prints one line and fails if a limit is broken or anything could
not be read (a missing file, a session that stopped, a net without
parasitics or a layout without a clock tree).
