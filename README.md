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

## Status

**Both levels are signed off.** On the files of commit e5753a6 the partition's whole
run (`signoff run signoff/mogote_chan.toml`) and then the top's
(`signoff run signoff/mogote_tag.toml`, into `build/signoff/mogote_tag_pass`)
each ended `SIGNOFF PASS`, in both modes and at every corner. The
partition's layout is that of commit bbbdce3, rebuilt from an empty build
folder by `make signoff`. The top was rebuilt with the port column and the
XOFF gate at commit 82e9c85 (`make LEVEL=mogote_tag gds`). Its figures below
are from the whole run with `--record` on that layout (`build/signoff/mogote_tag`,
written to `runs/signoff.csv`), which the passing run matched item by item
(`record`, 17 of 17). The routed picture is drawn from the same layout's
final DEF. All of the project's own checks (`make checks`) pass on these
layouts, and each of them fails on its bad input (`make check-cases`). The
RTL is frozen at the tag `rtl-freeze`; the changes since then (window end,
drain output stage, XOFF held high in scan shift) each answer a failing
bench run, a sign-off report or the design review.

| Target | Limit | Partition | Top | From |
|---|---|---|---|---|
| Setup slack, SS, func / shift | >= 0 | +106.1 / +443.4 ps | +15.5 / +220.8 ps | sign-off slack |
| Hold slack, worst corner | >= 0 | +3.7 ps (FF) | +4.1 ps (FF) | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.76% | 6.91% | make check-hold |
| Hold slack at TT | >= 0 | +12.2 ps | +9.8 ps | make check-hold |
| Clock skew within a domain | <= 80 ps | 20.4 ps | 45.2 ps | make check-clocks |
| Skew through the hierarchy | <= 100 ps | | 54.8 ps (SS) | make check-clocks |
| Insertion delay | <= 350 ps / <= 595 ps from the top root | 230 ps | 440 ps (partitions 202.8 ps) | make check-clocks |
| Gray pointer bus skew | < 470 ps | 93.8 ps | | make check-gray |
| SLVT share of cells | <= 35% | 0.09% | 8.86% | make check-slvt |
| Utilization (plan's definition, placed) | 54% / 52% | 53.9% | 51.9% | make check-geometry |
| Aspect ratio, channels between partitions | 2.5:1, <= 12 um | 2.498 | 9.97 to 10.02 um | make check-geometry |
| Routing layers | M1-M6 / M1-M7 | pass | pass | sign-off routing |
| Static IR drop | 1% / 2% | 0.18% | 0.91% | sign-off ir |
| Power, workload at TT | | 5.37 mW | 103.0 mW | sign-off power |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| LVS | clean | pass | pass | sign-off lvs |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 28,009 | sign-off size |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100% / 99.0% | 99.6% / 99.3% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85% | 90% / 90% | sign-off mutants |
| Flat timing across the hierarchy | >= 0 | | setup +20.0 ps (SS), hold +3.4 ps (FF) | make check-flat |
| Scan shift, chains and XOFF held | all | 4 chains | 20 chains, XOFF high on 6,582 edges | make check-scan |
| Control outputs unknown after reset | 0 | | 0 of 14 | make check-xcheck |

## What is closed and what is open

Closed: every sign-off item at both levels (27 passed at the partition and
30 at the top, the rest not applicable), and every target check of the
project's own. `signoff/pending` is empty. The three items that the first
full pass left open as `tool:` rows (port buffers at the PCS and link reset
ports, and the shift-mode PCS budgets) were closed in the design: a column
of rows west of the partitions for the ports' buffers, and a gate that
holds each `pcsN_xoff` high through scan shift (runs/port_column.rst,
design review P1 to P3).

Weaknesses found and not closed:

- Five partition mutants survive (entry 5's clock gate on the falling edge,
  backlog while the FIFO handshake holds the core side, a settle count of
  one cycle, an overflow raised while the link side is stopped, the record
  register's gate enable stuck on). Each was traced through the RTL, not
  proved, and judged invisible at the top's ports in zero-delay simulation
  (runs/mutants.rst gives the reasons).
- The top's five surviving mutants of its whole run (90% and 90%) each have a
  directed test now, in the lock, resets and host runs, and a run of the
  mutation check alone caught 30 of 30 and 20 of 20 (runs/mutants.rst). The
  whole run with `--record` has not been repeated on the new bench.
- A write of `HOST_SIZE` restarts the host buffer while bursts may still be
  open, and their responses then move `HOST_HEAD` from 0, so the host can
  take rows whose burst is still on the bus. Neither the specification nor
  the interface description defines this case. The host run writes
  `HOST_SIZE` with two bursts open and passes by its timing alone
  (runs/mutants.rst).
- Line rate holds for 28 link cycles of arrival skew from the start of
  traffic (30 in mid-traffic), well under the plan's estimate. At 40 cycles
  the workload measured 98.8%.
- The top's hold buffers doubled with the port column (3.53% to 6.91% of
  cell area), nearly all on scan inputs, and the cause was not traced
  further (runs/port_column.rst).
- `make signoff`, which rebuilds both levels from empty folders in one go,
  was last run whole at commit bbbdce3. Since then the top alone was
  rebuilt from an empty folder at commit 80f0fa9 (`make LEVEL=mogote_tag gds
  BUILD=...`), and its final DEF, netlist and GDS were byte for byte those
  that were signed off. CI rebuilds the partition's flow from a clean
  checkout through placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model (`python3 model/test_model.py`) |
| murphi/ | Murphi models of the merge protocol (`make model`) |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement, scan, clock, route and view scripts, settings by level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| scripts/, tests/ | the project's own target checks and their small benches |
| doc/ | specification, interface, plan, floorplan, constraints, flow, checks, review, integration notes |
| runs/ | run table, run records and the recorded sign-off figures |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
the tools listed in tools/README.rst, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

    make LEVEL=mogote_chan gds views     # partition to GDS and hand-off views
    make LEVEL=mogote_tag gds            # top, on the partition's views
    make signoff                         # both levels from a clean build, sign-off and own checks
    make checks                          # the project's own target checks
    make model                           # Murphi models of the merge (outside CI)

`.ci/run` runs the landing checks: the reference model's self-check, sign-off
of lock, design and bench, the partition's flow through placement with its
constraint and supply checks, equivalence of that netlist with the RTL, early
sign-off of both levels, and the floorplan and scan targets.
