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

<img src="doc/images/mogote_tag_placed.png" alt="placed top: four partitions west, two SRAM columns east" width="160">

## Status

**Not signed off.** Both levels are built at full size from RTL to GDS, and
the sign-off command has been run whole on each. The partition passes every
layout and timing check; the top fails on the items listed in
`signoff/pending`. The testbench checks (bench, gatesim, coverage, mutants)
and the power and IR checks that depend on the bench's workload are open.
The RTL is frozen at the commit tagged `rtl-freeze`; from there on it changes
only for a reason from a report, the review or a failing test.

The table gives the statement of work's targets against what was measured.
Figures come from the sign-off runs and the project's own checks named in the
last column, on the layouts built from commit b36364b (partition: its whole sign-off in
build/signoff/mogote_chan; top: sign-off of slack, electrical, routing and
sdc in build/signoff/mogote_tag_close, and for the other rows the top's whole
sign-off on the layout before it, runs/top_route.rst). These layouts predate
the last RTL change, which resets WIN_HOST with the core after the gate-level
runs found it unreset; they have not been rebuilt since. The bench figures are
from `signoff run signoff/mogote_tag.toml --only lock,design,bench` on commit
5e89c60.

| Target | Limit | Partition | Top | From |
|---|---|---|---|---|
| Setup slack, SS, func and shift | >= 0 | +106.4 ps | -36.9 ps (m_axi_wready) | sign-off slack |
| Hold slack, SS/TT/FF, func and shift | >= 0 | +3.7 ps (FF) | +5.3 ps (FF) | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.98% | 8.02% | make check-hold |
| Hold slack at TT | >= 0 | +12.1 ps | +12.4 ps | make check-hold, sign-off slack |
| Clock skew within a domain | <= 80 ps | 21.4 ps | 48.4 ps | sign-off clocks |
| Skew through the hierarchy | <= 100 ps | | 62.3 ps (SS) | runs/top_route.rst |
| Insertion delay | <= 350 ps / <= 595 ps from the top root | 236.7 ps | 417 ps | make check-clocks, runs/top_route.rst |
| Gray pointer bus skew | < 470 ps | 89.8 ps | | make check-gray |
| SLVT share of cells | <= 35% | 0.1% | 6.7% | make check-slvt |
| Utilization (plan's definition) | 54% / 52% | 53.9% placed, 59.3% final | 52.8% | check-floorplan, sign-off placement |
| Aspect ratio, channels between partitions | 2.5:1, <= 12 um | 2.498 | 9.97 to 10.02 um | make check-geometry |
| Routing layers | M1-M6 / M1-M7 | M6 top | M7 top | sign-off routing |
| Static IR drop | 1% / 2% | 0.21% | not judged yet (own estimate 1.66%) | sign-off ir |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| LVS | clean | pass | pass | sign-off lvs |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 27,285 | sign-off size |
| bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines and branches | >= 90% | pass | pass | sign-off coverage |
| Mutants caught | 85% all, 70% control | 83.3% / 75% | pass | sign-off mutants |

## What is closed and what is open

Closed at the partition (its whole sign-off): lock, design, bench, coverage,
size, equiv, rtl, structure, crossings, placement, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. The project's own checks of hold share, TT hold, SLVT, clocks,
Gray skew and scan pass.

Open, each with a row in `signoff/pending`:

- Partition mutants: 25 of 30 caught (83.3%, against 85%). The survivors are
  in the review notes below and need better tests.
- Partition and top gatesim: from all ones the bench judged the AXI port
  before any reset had acted, and from random starts WIN_HOST read nonzero
  after reset. The bench now judges the port only after its reset, the RTL
  resets WIN_HOST, and the gate-level runs have not been repeated on rebuilt
  netlists.
- Top setup at SS, -36.9 ps on 33 endpoints from `m_axi_wready` to the drain's
  output clock gates, and -21.0 ps on one scan output path in functional mode.
- Top `electrical:port_buffers` on the 652 PCS and link reset ports, a
  `tool:` row: the check counts a port that meets only a partition pin as
  bare, and the partition's own port-buffer check stands in.
- Top `levels`, until the partition passes whole.
- The top's whole sign-off has not been repeated since the partition's PCS
  budgets moved to its clock pin, so its power and IR have not been judged.
  In shift mode the top now counts its PCS ports from the clock at the port;
  the configuration line that would tell sign-off so (`against = "pin"`) is
  refused by the lock check, so the next whole run may judge those ports
  against the mean arrival.
- Flat timing across the hierarchy (`make check-flat`) fails on the same
  `m_axi_wready` path (-23.9 ps) and on a shift hold path from
  `m_axi_awready` (-22.2 ps at TT), measured from a mean that takes in the
  partitions' link registers.
- Utilization of the partition's final layout is 59.3% against 54%; the 54%
  holds at placement, and clock buffers, hold cells and port buffers add the
  rest (`make check-geometry` fails on it).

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
