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

**The partition is signed off; the top is not.** `make signoff
SIGNOFF_FLAGS=--record` rebuilt both levels from empty build folders at
commit bbbdce3 (the layout figures below are from that run, and the routed
picture from its final DEF). The partition's whole run ended `SIGNOFF PASS`.
The top's whole run passed every item but three, which stand as `tool:` rows
in `signoff/pending`, and two stale pending rows (levels, record) that the
same run found nothing failing under; those rows are removed, and the top's
whole run has not been repeated since. All of the project's own checks
(`make checks`) passed in the same run. The RTL is frozen at the tag
`rtl-freeze`; the changes since then (window end, drain output stage) each
answer a failing bench run or a sign-off report.

| Target | Limit | Partition | Top | From |
|---|---|---|---|---|
| Setup slack, SS, func / shift | >= 0 | +106.1 / +443.4 ps | +17.9 / +404.3 ps | sign-off slack |
| Hold slack, worst corner | >= 0 | +3.7 ps (FF) | +4.8 ps (FF) | sign-off slack |
| Hold buffers, share of cell area | < 8% / < 10% | 5.76% | 3.53% | make check-hold |
| Hold slack at TT | >= 0 | +12.2 ps | +11.3 ps | make check-hold |
| Clock skew within a domain | <= 80 ps | 20.4 ps | 47.2 ps | make check-clocks |
| Skew through the hierarchy | <= 100 ps | | 47.2 ps (SS) | make check-clocks |
| Insertion delay | <= 350 ps / <= 595 ps from the top root | 230 ps | 412.2 ps (partitions 202.9 ps) | make check-clocks |
| Gray pointer bus skew | < 470 ps | 93.8 ps | | make check-gray |
| SLVT share of cells | <= 35% | 0.09% | 9.91% | make check-slvt |
| Utilization (plan's definition, placed) | 54% / 52% | 53.9% | 51.9% | make check-geometry |
| Aspect ratio, channels between partitions | 2.5:1, <= 12 um | 2.498 | 10.02 um | make check-geometry |
| Routing layers | M1-M6 / M1-M7 | pass | pass | sign-off routing |
| Static IR drop | 1% / 2% | 0.18% | 0.98% | sign-off ir |
| Power, workload at TT | | 5.37 mW | 102.1 mW | sign-off power |
| Router and DRC markers | 0 | 0 / 0 | 0 / 0 | sign-off routing, drc |
| LVS | clean | pass | pass | sign-off lvs |
| Cells at synthesis | ceiling 48,000 / 32,000 | 20,551 | 28,025 | sign-off size |
| Bench line rate, merge rate | 100% / 100% | 100 / 100 | 100 / 100 | sign-off bench |
| Coverage, lines / branches | >= 90% | 100% / 99.0% | 99.6% / 99.3% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85% | 86.7% / 90% | sign-off mutants |
| Flat timing across the hierarchy | >= 0 | | setup +20.8 ps (SS), hold +3.4 ps (FF) | make check-flat |
| Control outputs unknown after reset | 0 | | 0 of 14 | make check-xcheck |

## What is closed and what is open

Closed at the partition: every sign-off item (26 passed, the rest not
applicable). Closed at the top: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, constrained,
exceptions and goals, and levels and record once their stale rows are gone.

Open at the top, each a `tool:` row in `signoff/pending`, where a check of
the project's own stands in:

- `electrical:port_buffers` on the 652 PCS and link reset ports. Each meets
  only a partition pin, which sign-off reads by its Liberty and counts as
  logic. Inside the partition each of these pins meets one buffer, and the
  partition's own `electrical:port_buffers` passes. Run again in this pass,
  with the same result.
- `sdc:input_delay/shift` and `sdc:output_delay/shift` on the PCS ports. In
  shift the SDC counts them from the clock at the port, because `clk_lnkN`
  reaches only the partition pins, while sign-off judges them against the
  mean arrival at the top's own registers (0.385 ns at SS). The line that
  would tell sign-off so (`against = "pin"`) is refused by the lock check in
  any unlocked file. Flat timing (`make check-flat`) times these ports to the
  partitions' link registers in every mode and corner and passes.

Weaknesses found and not closed:

- Five partition mutants survive (entry 5's clock gate on the falling edge,
  backlog while the FIFO handshake holds the core side, a settle count of
  one cycle, an overflow raised while the link side is stopped, the record
  register's gate enable stuck on). Each was traced through the RTL, not
  simulated, and judged invisible at the ports in zero-delay simulation.
- Line rate holds for 28 link cycles of arrival skew from the start of
  traffic (30 in mid-traffic), well under the plan's estimate. At 40 cycles
  the workload measured 98.8%.
- The top's whole run was not repeated after its two stale pending rows were
  removed. runs/full_pass.rst has the details.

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
