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

<img src="doc/images/mogote_tag_v1_5_routed.png" alt="routed top of release 1.5 at grade 1: four partitions west, two SRAM columns east" width="160">
<img src="doc/images/mogote_tag_grade2_routed.png" alt="routed top of release 1.5 at speed grade 2, on grade 1's floorplan" width="160">

**Version 1.5.** Release 1.5 brings the tail of a trace back within the
quiet time + 512 core cycles of the last frame, in both tops, with the order
that release 1.4 mended kept.

- Release 1.4 counted the merge's quiet time from the last record that
  reached a channel queue, so records that a partition held behind a full
  queue restarted it one by one, and the tail took up to 13 quiet times
  when the channels carried tags apart. Each partition now pulses
  `ev_frame` for every frame that reaches its frame FIFO, and the quiet
  time counts from those pulses, from a rise of `CHAN_EN` and from backlog
  (specification, Tail). Once the merge is quiet every record in the block
  may pass a silent channel. Every record that reached the block before its
  links stopped is merged within `STALL_LIMIT` or 4,096 core cycles,
  whichever is larger, + 512 of the last frame at the pins, and order holds
  at any stop and resume, with the ring full or not, for any arrival skew
  under `STALL_LIMIT`. The merge's Murphi models reach the case and checked
  the rule before the RTL (`make model`, doc/merge_models.rst).
- The partitions' timing views carry no scan arcs, so a scan input's path
  into a partition was timed only by the flat check, which found grade 2's
  new layout 9.4 ps short of hold there. The flow now holds those paths
  to the partition's own budget in repair and in the ECO (doc/flow.rst).

Release 1.5's RTL is release 1.4's with `v1_5/rtl.patch`, and its bench
adds a test that stops the links with the channels' tags apart, or with one
link early, and closes the window at the bound (`v1_5/tb.patch`, inside the
bench's join run); it fails on release 1.4's RTL at both grades. Grade 2
lays its own modules, with the same change, over that copy. Both partitions
and both tops were laid out again from their RTL on release 1.4's
floorplans, grids, clock and scan plans; grade 1's top is the new level
`mogote_tag_v1_5`. The fault, tests and layouts are in
runs/release_1_5.rst.

The levels of release 1.5 are the partition `mogote_chan`, the grade 1 top
`mogote_tag_v1_5`, and grade 2's `mogote_chan_grade2` and
`mogote_tag_grade2`. The grade 1 tops of releases 1.3 and 1.4
(`mogote_tag_v1_3`, `mogote_tag_v1_4`) stay in the tree but are no longer
built, checked or run in CI, since their RTL has no frame pulse; they build
and sign off at commits 6a542e0 (release 1.3) and bb92f19 (release 1.4).
The 1.0 top (`mogote_tag`) and the ECO of release 1.1 on it
(`mogote_tag_eco`, eco/eco.mk and the functional ECO scripts in flow/)
build and sign off at commit 8d3cc29 (release 1.2). eco/'s, v1_3/'s and
v1_4/'s patches remain the first layers of release 1.5's sources.

Release 1.5 is signed off at every level by one clean `make signoff
SIGNOFF_FLAGS=--release` on commit 044bd8b (fast-forwarded to e6ba51d, which adds only the tops' recorded figures, as the tops' runs began), in a fresh clone with an
empty build folder: the partition and grade 2's partition ended SIGNOFF PASS
with 28 items each, and the grade 1 top and grade 2's top with 30 each, with nothing pending and every recorded figure matched. The same run's `make checks` passed
34 of 34 own checks. The verdict lines are in runs/release_1_5.txt. The hand-offs
are `build/handoff/mogote_tag_v1_5` and `build/handoff/mogote_tag_grade2`,
and the pictures are the two tops' final DEFs, drawn by the top's picture
script.

## Targets and results

Sign-off's figures are from the release runs of that clean build
(`build/signoff/LEVEL/report.json`), the others from its `make checks`.
Limits are grade 2's where they differ. *Estimate* marks a figure that rests on the SRAM's typical-only view
or on the 5 mW that each SRAM is assumed to draw (the specification's limits
state it); doc/integration.rst says which views and arcs this touches.

| Target | Limit | Partition | Top, grade 1 | Partition, grade 2 | Top, grade 2 | From |
|---|---|---|---|---|---|---|
| Setup slack, SS, func / shift | >= 0 | +120.2 ps / +445.1 ps | +17.6 ps / +358.8 ps | +79.9 ps / +410.2 ps | +6.4 ps / +373.8 ps | sign-off slack |
| Hold slack, worst corner | >= 0 | +4.6 ps | +9.3 ps | +4.2 ps | +5.7 ps | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.688% | 3.016% | 4.816% | 3.86% | make check-hold |
| SLVT share of cells | <= 35% | 0.159% | 11.131% | 0.322% | 12.118% | make check-slvt |
| Clock skew, worst domain | <= 80 ps | 19.3 ps (link) | 56.8 ps | 18.8 ps (link) | 79.2 ps | make check-clocks |
| Insertion delay, worst | <= 350 / 595 ps | 228.8 ps (link) | 423.3 ps | 234.6 ps (core) | 441.7 ps | make check-clocks |
| Utilization (placed) | 54% / 52% | 53.823% | 51.87% | 53.848% | 52.005% | make check-geometry |
| Outline | 9,590-9,780 / 112,800-115,100 um2 | 9,699 um2 | 114,141 um2 | 9,699 um2 | 114,141 um2 | sign-off goals |
| Static IR drop | 1% / 2% | 0.18% | 0.85% *estimate* | 0.18% | 1.00% *estimate* | sign-off ir |
| Power, workload at TT |  | 5.39 mW | 103.02 mW *estimate* | 5.77 mW | 107.54 mW *estimate* | sign-off power |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,577 | 28,839 | 20,586 | 29,241 | sign-off size |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100.0% / 99.1% | 99.8% / 99.5% | 100.0% / 99.1% | 99.8% / 99.6% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85% | 100.0% / 100% | 93.3% / 90% | 100.0% / 90% | sign-off mutants |
| Gray pointer bus skew | < 470 ps (grade 2: 442) | 79.4 ps |  | 93 ps |  | make check-gray |
| XOFF after the write at the mark / trigger to freeze | <= 4 link clocks / <= 4 core cycles |  | 3 / 4 |  | 3 / 4 | make check-latency |
| Flat timing across the hierarchy, setup SS / worst hold | >= 0 |  | +26.3 / +5.6 ps (func FF) |  | +12.5 / +5.4 ps (func FF) | make check-flat |
| Scan shift, chains | all | 4 chains | 20 chains | 4 chains | 20 chains | make check-scan |
| Control outputs unknown after reset | 0 |  | 0 of 14 |  | 0 of 14 | make check-xcheck |
| Partition ports through a flush | 0 cycles |  | 0 |  | 0 | make check-flush |
| Hand-off views read back | within 5 ps | 0.37 ps | 3.92 ps | 0.57 ps | 1.18 ps | make check-handoff |

## What is closed and what is open

Closed in release 1.5:

- The trace tail within its bound, in both tops. The bench's new test (the
  join run's `tail_bound`, 15 cases) fails on release 1.4's RTL at both
  grades and passes on release 1.5's, with the tail in the window from the
  quiet time + 150 core cycles; all twelve bench runs pass at both grades.
- The rule in the merge's Murphi models, which now reach channels with tags
  apart and records held behind full queues: every run of `make model` ran
  as expected (32 of 32), release 1.4's rule fails the bound there, and
  each wrong variant of the new rule is found (doc/merge_models.rst).
- Grade 2's core clock skew, 79.2 ps at SS on the new layout (grade 1:
  56.8 ps), and its hand-off read-back, within 1.18 ps (grade 1: 3.92 ps).
  The causes of release 1.4's misses are in runs/release_1_5.rst.
- Hold of the scan inputs into the partitions, which the flow now repairs:
  flat timing reads +5.4 ps at FF in shift mode at grade 2 and +5.6 ps at
  grade 1.
- Sign-off of all four levels by one clean `make signoff SIGNOFF_FLAGS=--release`, with `signoff/pending` empty; no locked limit was found to misstate the requirements. Grade 1's top: setup +17.6 ps, hold +9.3 ps; grade 2's top: setup +6.4 ps, hold +5.7 ps.
- The skew probe at both grades (28 and 28 link cycles at grade 1, 27 and 30
  at grade 2, at its phases) and its judge's bad inputs. The grade's unit
  benches pass.
- CI (`.ci/run`, 18 steps) passed 18 of 18 on a fresh clone of commit
  209b7f8 with an empty `HOME`; the commits after it change grade 2's
  repair budgets, records and documents, none of which CI runs.

Open:

- Nothing of the release's targets: every sign-off passed and every own
  check passed in the clean build. The weaknesses below stand.

Weaknesses that stand:

- Grade 2's core clock skew has 0.8 ps of margin (79.2 ps against 80). The
  tree stage estimates every clock wire as M5 while the upper tree is
  routed on M6 and M7, so the routed branches come 22 to 95 ps earlier than
  estimated and by different amounts (estimate 20.2 ps, routed 62.0 to
  79.2 ps on this release's four grade 2 layouts). Nothing in the flow
  guards the skew before `make check-clocks`, and the tree's estimate was
  not changed.
- Grade 2's host ports are its thinnest timing margins: sign-off reads
  +6.4 ps of setup at SS on the top, where the flow's own final timing read
  +18.6 ps and flat timing +12.5 ps. The three count the port budgets from
  three different registers, and the flow closes the host ports with its
  own budgets, 25 ps tighter, and the ECO passes described in doc/flow.rst.
- The flat-timing check counts the port budgets from the top's register
  nearest the mean clock arrival by its own choice, which at grade 2 lies
  up to 20 ps from sign-off's. The flow makes up for that with its own
  budgets for the scan inputs and grade 2's host outputs; the check itself
  was not changed.
- Sign-off times the partitions by their views, which carry no scan arcs,
  so only `make check-flat` judges the scan inputs' paths into the
  partitions. The flow's hold bound for them uses the partition's latency
  at FF in every pass, which is looser than the true need at TT and SS.
- The cause of release 1.4's 6.35 ps hand-off offset on `m_axi_bvalid` was
  narrowed to the view writer's timing of the data path but not found; it
  does not show on this release's views.
- The `CHAN_EN` term of the Tail rule closes a window of one or two cycles
  that the merge models found. No bench test reaches that window; only the
  models do.
- The bench's second tests of release 1.3 (`tail`, `rejoin`, `offset`,
  `wvalid`, `cfg_reset`) run at grade 1's link period at grade 2, because
  the locked `next_test` sets it; `resume` restores the grade's own.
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
| eco/ | release 1.1's RTL and bench patches, the first layer of release 1.5's sources, and the make rules of its ECO layout (built up to release 1.2) |
| v1_3/ | release 1.3's RTL and bench patches over release 1.1's, and the rule that writes the copy |
| v1_4/ | release 1.4's RTL and bench patches over release 1.3's, and the rule that writes the copy |
| v1_5/ | release 1.5's RTL and bench patches over release 1.4's, the partition's among them, and the rule that writes the copy |
| grade2/ | speed grade 2's whole modules (grade2/rtl), laid over release 1.5's copy, its bench clock patch, the generator of its design descriptions and its make rules |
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
    make LEVEL=mogote_tag_v1_5 gds           # grade 1 top of release 1.5, on the partition's views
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
`make v1_5-source` (release 1.5 at grade 1, `build/v1_5/src`, made from
release 1.4's copy in `build/v1_4/src`, which is made from release 1.3's) and `make grade2-source`
(`build/grade2/src`). The sign-off configurations are
`signoff/mogote_chan.toml`, `signoff/mogote_tag_v1_5.toml`,
`signoff/mogote_chan_grade2.toml` and `signoff/mogote_tag_grade2.toml`, and
the hand-offs are `build/handoff/mogote_tag_v1_5` and
`build/handoff/mogote_tag_grade2`, each beside its partition's. The grade 1
tops of releases 1.3 and 1.4 (`make LEVEL=mogote_tag_v1_3 gds`, `make
LEVEL=mogote_tag_v1_4 gds`) build as released at commits 6a542e0 and
bb92f19, and releases 1.0 and 1.1 (`make LEVEL=mogote_tag gds`, `make
LEVEL=mogote_tag_eco gds`) at commit 8d3cc29.

`.ci/run` runs the landing checks: the reference model's self-check,
sign-off of lock, design, bench and coverage for release 1.5's copy, and of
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
    make check-hold LEVEL=mogote_tag_v1_5 BUILD=build/mogote_tag_v1_5 PARTITION_DIR=build/mogote_chan CHECK_WORK=build/checks/top_hold

Grade 2's levels take `LEVEL=mogote_chan_grade2` and `LEVEL=mogote_tag_grade2`
with their own folders. Their output in `make checks` of the clean
build of commit 044bd8b (fast-forwarded to e6ba51d, which adds only the tops' recorded figures, as the tops' runs began):

    check-hold mogote_chan: hold_share_pct 5.688, hold_wns_ps_func_TT 13  PASS
    check-hold mogote_tag_v1_5: hold_share_pct 3.016, hold_wns_ps_func_TT 16.9  PASS
    check-hold mogote_chan_grade2: hold_share_pct 4.816, hold_wns_ps_shift_TT 13.3  PASS
    check-hold mogote_tag_grade2: hold_share_pct 3.86, hold_wns_ps_func_TT 11.7  PASS

Each call prints one line and fails if a limit is broken or anything could
not be read (a missing file, a session that stopped, a net without
parasitics or a layout without a clock tree).
