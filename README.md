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

<img src="doc/images/mogote_tag_v1_3_routed.png" alt="routed top of release 1.3 at grade 1: four partitions west, two SRAM columns east" width="160">
<img src="doc/images/mogote_tag_grade2_routed.png" alt="routed top of release 1.3 at speed grade 2, on grade 1's floorplan" width="160">

**Version 1.3.** Release 1.3 mends six faults at the ports of both tops,
each in release 1.1's top and in grade 2's:

- `WIN_FIRST` gave the last partial row's header offset for about a quarter
  of the windows that `POST_ROWS` 0 closed right after the trigger row
  filled, so the host parsed the window from inside a record.
- A channel back from a stall lost its first two delta records, because
  `cfg_rekey` was low while it did not take part. It is now high whenever a
  channel is not in step, as the specification says.
- The AXI4 write master waited for `m_axi_awready` before raising
  `m_axi_wvalid`, and hung on a bridge that waits for both valids. A burst's
  beats now go from its plan.
- The last records before the links went quiet stayed in the block. A new
  rule of the merge (specification, Tail) stops waiting for channels without
  a head once no record has arrived and nothing has backed up for the quiet
  time (`STALL_LIMIT`, at least 4,096 core cycles), so every record is merged
  within the quiet time + 512 core cycles of the last frame at the pins. The
  merge's Murphi models check the rule (`make model`).
- An empty window's `WIN_LAST` read the power-up state. It now names the row
  before `WIN_FIRST` with 16 words used.
- The AXI4-Lite slave held `s_axil_bvalid` and `s_axil_rvalid` high into
  `rst_cfg_n`. Both now fall with the pin.

The documents were brought in line at the same time: line rate holds within
24 link cycles of arrival skew (grade 2: 23) at every phase of the link
clocks, a larger skew is bounded by `STALL_LIMIT`, the tag distance covers
every record in the block, and several rules of the registers and resets
are now stated (doc/specification.rst, doc/interface.rst,
doc/integration.rst). Release 1.3's RTL is release 1.1's with
`v1_3/rtl.patch`, and its bench adds a test for each fault through
`v1_3/tb.patch`, inside the bench's existing twelve runs (`make
v1_3-source` writes the copy to `build/v1_3/src`). Grade 2 lays its own
modules, with the same mends, over that copy. Both tops were laid out again
from their RTL on release 1.2's floorplan, grid, clock and scan plan; grade
2's top now keeps its cells out of the gaps between the partitions, where
detailed routing did not converge. The faults, tests and layouts are in
runs/release_1_3.rst. The partitions are unchanged.

The levels of release 1.3 are the partition `mogote_chan`, the grade 1 top
`mogote_tag_v1_3`, and grade 2's `mogote_chan_grade2` and
`mogote_tag_grade2`. The 1.0 top (`mogote_tag`) and the ECO of release 1.1
on it (`mogote_tag_eco`, eco/eco.mk and the functional ECO scripts in flow/)
stay in the tree but are no longer built, checked or run in CI; they build
and sign off at commit 8d3cc29 (release 1.2). eco/'s patches remain the
first layer of release 1.3's sources.

Release 1.3 is signed off at every level by sign-off's whole runs on the
working build of commit c3a7681 (the commits after it change documents and
run records only): `signoff run --release` of the partition, of grade 2's
partition and of the grade 1 top ended `SIGNOFF PASS` (28, 28 and
30 items), with nothing pending, and grade 2's top ended
`SIGNOFF PASS` in its whole run with `--record` (29 items; the run
that writes the record compares none, so sign-off refuses `--release` with
it, and grade 2's top has had no release run since). The verdict lines are in
runs/release_1_3.txt. No clean rebuild from an empty build folder was run for
release 1.3, so the byte-for-byte rebuild that releases 1.0 to 1.2 showed is
not shown for it. The hand-offs are `build/handoff/mogote_tag_v1_3` and
`build/handoff/mogote_tag_grade2`, and the pictures are the two tops' final
DEFs, drawn by the top's picture script.

## Targets and results

Sign-off's figures are from the whole runs of release 1.3 on the working
build of commit c3a7681 (`build/signoff/LEVEL/report.json`), the
others from `make checks` on the same build. Limits are grade 2's where they
differ. *Estimate* marks a figure that rests on the SRAM's typical-only view
or on the 5 mW that each SRAM is assumed to draw (the specification's limits
state it); doc/integration.rst says which views and arcs this touches.

| Target | Limit | Partition | Top, grade 1 | Partition, grade 2 | Top, grade 2 | From |
|---|---|---|---|---|---|---|
| Setup slack, SS, func / shift | >= 0 | +106.1 ps / +443.4 ps | +21.3 ps / +367.6 ps | +71.1 ps / +415.0 ps | +25.1 ps / +288.6 ps | sign-off slack |
| Hold slack, worst corner | >= 0 | +3.7 ps | +7.4 ps | +2.9 ps | +6.2 ps | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.76% | 2.598% | 4.716% | 1.386% | make check-hold |
| SLVT share of cells | <= 35% | 0.086% | 7.299% | 0.267% | 9.239% | make check-slvt |
| Clock skew, core domain | <= 80 ps | 20.4 ps | 50.9 ps | 20.2 ps (link) | 45.8 ps | make check-clocks |
| Insertion delay | <= 350 / 595 ps | 230 ps | 432.3 ps | 239.4 ps | 447.1 ps | make check-clocks |
| Utilization (placed) | 54% / 52% | 53.879% | 51.884% | 53.897% | 52.044% | make check-geometry |
| Outline | 9,590-9,780 / 112,800-115,100 um2 | 9,682 um2 | 113,953 um2 | 9,682 um2 | 113,953 um2 | sign-off goals |
| Static IR drop | 1% / 2% | 0.18% | 0.74% *estimate* | 0.19% | 0.87% *estimate* | sign-off ir |
| Power, workload at TT |  | 5.37 mW | 103.28 mW *estimate* | 5.81 mW | 107.08 mW *estimate* | sign-off power |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 28,809 | 20,551 | 29,355 | sign-off size |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100.0% / 99.0% | 99.8% / 99.5% | 100.0% / 99.0% | 99.8% / 99.6% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85% | 96.7% / 100% | 93.3% / 90% | 96.7% / 90% | sign-off mutants |
| Gray pointer bus skew | < 470 ps (grade 2: 442) | 93.8 ps |  | 78.9 ps |  | make check-gray |
| XOFF after the write at the mark / trigger to freeze | <= 4 link clocks / <= 4 core cycles |  | 3 / 4 |  | 3 / 4 | make check-latency |
| Flat timing across the hierarchy, setup SS / hold FF | >= 0 |  | +25.7 / +3.4 ps |  | +11.4 / -7.8 ps (shift), **open** | make check-flat |
| Scan shift, chains | all | 4 chains | 20 chains | 4 chains | 20 chains | make check-scan |
| Control outputs unknown after reset | 0 |  | 0 of 14 |  | 0 of 14 | make check-xcheck |
| Partition ports through a flush | 0 cycles |  | 0 |  | 0 | make check-flush |
| Hand-off views read back | within 5 ps | 0.31 ps | 1.29 ps | 0.39 ps | 1.17 ps | make check-handoff |

## What is closed and what is open

Closed in release 1.3:

- The six faults, each mended in both tops and covered by a test in the
  bench that fails on release 1.1's RTL and on grade 2's of release 1.2 and
  passes on release 1.3's (runs/release_1_3.rst). The bench keeps its twelve
  runs, as sign-off allows, and passes at both grades.
- The Tail rule, in the specification and in the merge's Murphi models
  (`make model`: 22 of 22 runs as expected, each new property failing on a
  wrong variant; doc/merge_models.rst). `make model` needs rumur, which
  `.ci/run` does not install (Debian's package of that name served).
- Sign-off of all four levels as stated above, with `signoff/pending` empty;
  no locked limit was found to misstate the requirements.
- Every own check on all four levels but one (`make checks` on the working
  build of commit c3a7681): 33 of 34 pass. Each check still fails on its bad
  input (`make check-cases`, 16 of 16), and the grade's unit benches pass and
  their 21 cases fail as they must.
- The skew probe at both grades (28 and 28 link cycles at grade 1, 27 and 30
  at grade 2, at its phases) and its judge's bad inputs; CI (`.ci/run`, 18
  steps) passed 18 of 18 on a fresh clone of commit f14e769 with an empty
  `HOME`, in 34 minutes beside the sign-off runs.
- The documents' figures and gaps: line-rate skew at every phase, the lag
  beyond it, the tag distance, and the register, reset and window rules that
  a reader had to guess at.

Open:

- `make check-flat` fails on grade 2's top: across the hierarchy, shift mode
  at FF, the path from `scan_in[3]` through the top's port buffer into
  `u_chan0`'s first scan flop misses hold by 7.8 ps, where sign-off, timing
  the partition by its views, passes it. The fix is a hold delay on that net
  at the top, by a scripted ECO on the routed database or a hold margin for
  the scan inputs, and then the grade 2 top's sign-off again. It was not done
  in this release.
- Grade 2's top has had its whole run, not a release run, on the release's
  layout, and no clean rebuild of release 1.3 from an empty build folder was
  run.

Weaknesses that stand:

- The merge models find `ORDER_FAULT` across a quiet period within the
  premise that the specification states: when the links resume just as the
  quiet count runs out, or while a tail record is still in a queue (a full
  ring, or the few cycles the tail takes to merge), a record that reaches a
  queue that is not empty does not end quiet, and the resumed channel's
  record is merged ahead of the quiet channel's. The main model run passes
  only with those two cases excluded (doc/merge_models.rst,
  Counterexamples). By hand, with three channels, a link lagging by 256 to
  2,048 cycles while another channel is quiet also sets `ORDER_FAULT`, which
  the specification's Sizes, promising order up to `STALL_LIMIT`, does not
  allow for. The rule or its premise needs another revision.
- The Tail rule keeps order only while the links' arrival skew across a quiet
  period stays under 256 core cycles and the links do not resume within 16
  core cycles of the last record of a tail reaching its queue; a record that
  comes later than that behind merged records sets `ORDER_FAULT`
  (specification, Tail). The quiet time has a floor of 4,096 core cycles, so
  the tail of a trace takes at least about 4.4 us to reach the ring.
- The `empty` test catches a power-up value only where the simulator starts
  the flops unknown or at a value other than 16: in a two-state start with a
  random seed it missed the fault in 1 of 20 seeds. The `wvalid` test's limit
  of 64 core cycles is the bench's own, not a figure of the specification.
- With release 1.3's bench the registers run no longer reaches the XOFF mark,
  so the latency check measures XOFF in eight runs at grade 1 and seven at
  grade 2.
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
  its hold cells under 8%, and its hold at FF is the thinnest margin of the
  release.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| eco/ | release 1.1's RTL and bench patches, the first layer of release 1.3's sources, and the make rules of its ECO layout (built up to release 1.2) |
| v1_3/ | release 1.3's RTL and bench patches over release 1.1's, and the rule that writes the copy |
| grade2/ | speed grade 2's whole modules (grade2/rtl), laid over release 1.3's copy, its bench clock patch, the generator of its design descriptions and its make rules |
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
    make LEVEL=mogote_tag_v1_3 gds           # grade 1 top of release 1.3, on the partition's views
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
`make v1_3-source` (release 1.3 at grade 1, `build/v1_3/src`) and `make
grade2-source` (`build/grade2/src`). The sign-off configurations are
`signoff/mogote_chan.toml`, `signoff/mogote_tag_v1_3.toml`,
`signoff/mogote_chan_grade2.toml` and `signoff/mogote_tag_grade2.toml`, and
the hand-offs are `build/handoff/mogote_tag_v1_3` and
`build/handoff/mogote_tag_grade2`, each beside its partition's. Releases 1.0
and 1.1 (`make LEVEL=mogote_tag gds`, `make LEVEL=mogote_tag_eco gds`) build
as released at commit 8d3cc29.

`.ci/run` runs the landing checks: the reference model's self-check,
sign-off of lock, design, bench and coverage for release 1.3's copy, and of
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
    make check-hold LEVEL=mogote_tag_v1_3 BUILD=build/mogote_tag_v1_3 PARTITION_DIR=build/mogote_chan CHECK_WORK=build/checks/top_hold

Grade 2's levels take `LEVEL=mogote_chan_grade2` and `LEVEL=mogote_tag_grade2`
with their own folders. Their output in `make checks` on the working build
of commit c3a7681:

    check-hold mogote_chan: hold_share_pct 5.76, hold_wns_ps_func_TT 12.2  PASS
    check-hold mogote_tag_v1_3: hold_share_pct 2.598, hold_wns_ps_shift_TT 8.5  PASS
    check-hold mogote_chan_grade2: hold_share_pct 4.716, hold_wns_ps_func_TT 12  PASS
    check-hold mogote_tag_grade2: hold_share_pct 1.386, hold_wns_ps_shift_TT 7.3  PASS

Each call prints one line and fails if a limit is broken or anything could
not be read (a missing file, a session that stopped, a net without
parasitics or a layout without a clock tree).
