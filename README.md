# Mogote-TAG

Mogote-TAG is a four-channel lossless trace aggregator for an emulator debug
interconnect, built in ASAP7 with a 1.0625 GHz core. Each channel partition
(`mogote_chan`, hardened once and placed four times) locks onto 128-bit link
words at 1 GHz, checks each frame's CRC-32, moves the frames into the core
clock through a 12-entry asynchronous FIFO and compresses each frame against
the one before it. The top (`mogote_tag`) merges the four record streams in
cycle-tag order, packs them into a ring of 512 rows of 512 bits held in eight
fakeram_256x128 macros, and drains a trigger window to host memory over a
256-bit AXI4 write master. Registers sit on an AXI4-Lite slave.

<img src="doc/images/mogote_tag_routed.png" alt="routed top: four partitions west, two SRAM columns east" width="160">

**Version 1.0.** Both levels are signed off. On commit 55c2644, `make signoff`
in a fresh clone with an empty build folder rebuilt both levels, their
hand-off views and the project's checks, and each level's whole sign-off
ended `SIGNOFF PASS`. The release runs (`signoff run --release`) of both
levels on the same commit and build also ended `SIGNOFF PASS`, with
nothing pending. The figures below are from that build (runs/clean_signoff.rst),
and the picture is drawn from a final DEF byte for byte equal to its own.
The commits after 55c2644 change documents, run records and the project's
own checks (one more, `make check-flush`, and a wider hand-off read-back),
and no input of either sign-off: the RTL, testbench, constraints, sign-off
configurations, flow and Makefile are as they were (`git diff 55c2644 --
rtl tb constraints signoff flow design.json designs Makefile` is empty), and
tools/ differs only in its README. A second clean `make signoff`, on commit
e6bb4ca in a fresh clone beside the specification's lock, rebuilt both
layouts byte for byte equal to those of 55c2644, and both whole runs ended
`SIGNOFF PASS` with the lock compared (28 and 30 items), with every figure
the same; every check passed, the flush check and the wider read-back among
them (runs/clean_signoff.rst). The release runs, repeated on e6bb4ca, also
ended `SIGNOFF PASS` with nothing pending (runs/release_1_0_e6bb4ca.txt). CI (`.ci/run`) passed 9 of 9 on a fresh
clone of commit cbfbc27 with an empty `HOME`.

## Targets and results

Every figure is from the clean build of commit 55c2644: sign-off's figures
from its whole runs (`build/signoff/mogote_chan`, `build/signoff/mogote_tag`),
the others from `make checks` at the end of the same `make signoff`, except
two: the flush row, whose check came later and was run on its own, and the
hand-off row, whose check now compares every port and was run again on that
build's views (doc/checks.rst, Results and Hand-off views read back). The
layouts are byte for byte those of the working builds that the run records
describe.

| Target | Limit | Partition | Top | From |
|---|---|---|---|---|
| Setup slack, SS, func / shift | >= 0 | +106.1 / +443.4 ps | +18.0 / +283.4 ps (SRAM paths: *estimate*) | sign-off slack |
| Hold slack, worst corner | >= 0 | +3.7 ps (FF) | +6.2 ps (FF) (SRAM paths: *estimate*) | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.76% | 2.37% | make check-hold |
| Hold slack at TT | >= 0 | +12.2 ps | +11.4 ps | make check-hold |
| Clock skew within a domain | <= 80 ps | 20.4 ps | 48.2 ps | make check-clocks |
| Skew through the hierarchy | <= 100 ps | | 53.2 ps (SS) | make check-clocks |
| Insertion delay | <= 350 ps / <= 595 ps from the top root | 230 ps | 442.7 ps (partitions 202.8 ps) | make check-clocks |
| Gray pointer bus skew | < 470 ps | 93.8 ps | | make check-gray |
| SLVT share of cells | <= 35% | 0.09% | 9.27% | make check-slvt |
| Utilization (plan's definition, placed) | 54% / 52% | 53.9% | 51.9% | make check-geometry |
| Outline, goal of the frozen RTL | 9,590-9,780 / 112,800-115,100 um² | 9,682 um² | 113,953 um² | sign-off goals |
| Aspect ratio, channels between partitions | 2.5:1, <= 12 um | 2.498 | 9.97 to 10.02 um | make check-geometry |
| Routing layers | M1-M6 / M1-M7 | pass | pass | sign-off routing |
| Static IR drop | 1% / 2% | 0.18% | 0.90% *estimate* | sign-off ir |
| Power, workload at TT | | 5.37 mW | 102.85 mW *estimate* | sign-off power |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| LVS | clean | pass | pass | sign-off lvs |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 28,009 | sign-off size |
| XOFF after the write that reaches the mark | <= 4 link clocks | | 3 | make check-latency |
| Trigger to the ring's freeze of the window's first row | <= 4 core cycles | | 4 | make check-latency |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100% / 99.0% | 99.6% / 99.3% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85% (one more survivor caught by make check-flush) | 100% / 100% | sign-off mutants |
| Partition ports through a flush: no backlog, no lock right after a core reset | 0 cycles | | 0 in 57 flushes and 80 core resets, 11 runs | make check-flush |
| Flat timing across the hierarchy | >= 0 | | setup +17.7 ps (SS), hold +3.4 ps (FF) | make check-flat |
| Scan shift, chains and XOFF held | all | 4 chains | 20 chains, XOFF high on 6,582 edges | make check-scan |
| Control outputs unknown after reset | 0 | | 0 of 14 | make check-xcheck |
| Hand-off views read back, port slack against the netlist | within 5 ps | 0.31 ps (135 slacks) | 3.66 ps (402 slacks) | make check-handoff |

Figures marked *estimate* rest on the SRAM's typical-only timing view or on
the 5 mW that each SRAM is assumed to draw (the specification's limits
state it). Paths that touch an SRAM are timed with a 10% derate on its view,
and 64 mW of the top's power is the SRAMs'. doc/integration.rst says which
views and arcs this touches.

## What is closed and what is open

Closed: every sign-off item at both levels, both in the whole runs and in
the release runs, and every target check of the project's own. Each of those
checks fails on its bad input: `make check-cases`, run on the same layouts
after the clean build, saw all 13 cases fail as they must. Run again
at commit cbfbc27, with the flush check's two cases added, all 15 failed, and
`make checks` passed on the same layouts.
`signoff/pending` is empty.
This release closed the last open points of the first pass:

- The top's hold cells were traced to scan hops between clock leaves that
  part near the root. The chains are now reordered along the clock tree,
  which took the hold share from 6.91% to 2.37% (runs/scan_reorder.rst).
- The two latency targets have a figure: XOFF rises 3 link clocks after the
  write that reaches the mark, and the ring holds the window's first row 4
  core cycles after the trigger (`make check-latency`, doc/checks.rst).
- Every surviving mutant of the top has a directed test, and the top's
  mutation check catches 30 of 30 and 20 of 20 (runs/mutants.rst).
- Of the partition's five survivors, the one whose backlog ignores the FIFO
  flush now fails `make check-flush`, a probe of the partitions' ports in the
  testbench's runs. Sign-off's bench may not reach inside the design, so
  sign-off's own figure still counts it as a survivor (runs/mutants.rst).
- Hand-off views of both levels are built by `make handoff-all` and read back
  by `make check-handoff`. doc/integration.rst is written for the engineer
  who places the block.
- The RTL was frozen at commit 8d81548. The changes after it (window end,
  drain output stage, XOFF held high in scan shift) each answer a failing
  bench run, a sign-off report or the design review (doc/plan.rst, RTL
  freeze).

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
- A write of `HOST_SIZE` while bursts are open restarts the host buffer, and
  the open bursts' responses then move `HOST_HEAD` from 0, so the host can
  take rows whose burst is still on the bus. The specification now
  restricts writes of `HOST_BASE` and `HOST_SIZE` to an idle `WIN_STATE`,
  when no burst is open, as the integration notes already did, and leaves
  other writes undefined; the design does not guard against them. The
  bench's host run still writes `HOST_SIZE` 0 with two bursts open, outside
  that rule, and passes by its timing alone.
- The trigger's freeze measures exactly the limit of 4 core cycles, so it has
  no margin. XOFF has one link clock.
- Line rate holds for 28 link cycles of arrival skew from the start of
  traffic (30 in mid-traffic), well under the plan's estimate. At 40 cycles
  the workload measured 98.8%.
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
| model/ | Python reference model (`python3 model/test_model.py`) |
| murphi/ | Murphi models of the merge protocol (`make model`) |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement, scan, clock, route and view scripts, settings by level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, their versions and which tool runs each step (tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| scripts/, tests/ | the project's own target checks and their small benches |
| doc/ | specification, interface, plan, floorplan, constraints, flow, checks, review, integration notes |
| runs/ | run table, run records and the recorded sign-off figures |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
the tools listed in tools/README.rst, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

    make LEVEL=mogote_chan gds views     # partition to GDS and its views for the top
    make LEVEL=mogote_tag gds            # top, on the partition's views
    make handoff-all                     # hand-off views of both levels, under build/handoff
    make signoff                         # all of the above from empty folders, both sign-offs, own checks
    make checks                          # the project's own target checks
    make check-cases                     # each own check on its bad input, where it must fail
    make model                           # Murphi models of the merge (outside CI)

`.ci/run` runs the landing checks: the reference model's self-check, sign-off
of lock, design, bench, coverage and mutants, the partition's flow through
placement with its constraint and supply checks, equivalence of that netlist
with the RTL, early sign-off of both levels, the floorplan and scan targets,
the latency targets and the flush check.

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

Its output in the clean build of commit 55c2644:

    check-hold mogote_chan: hold_share_pct 5.76, hold_wns_ps_func_TT 12.2  PASS
    check-hold mogote_tag: hold_share_pct 2.365, hold_wns_ps_func_TT 11.4  PASS

Each call prints one line and fails if a limit is broken or anything could
not be read (a missing file, a session that stopped, a net without
parasitics or a layout without a clock tree).
