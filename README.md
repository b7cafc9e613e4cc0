# Mogote-TAG

Mogote-TAG is a four-channel lossless trace aggregator for an emulator debug
interconnect, built in ASAP7 with a 1.0625 GHz core. Each channel partition
(`mogote_chan`, hardened once and placed four times) locks onto 128-bit link
words at 1 GHz, checks each frame's CRC-32, moves the frames into the core
clock through an 8-entry asynchronous FIFO and compresses each frame against
the one before it. The top (`mogote_tag`) merges the four record streams in
cycle-tag order, packs them into a ring of 512 rows of 512 bits held in eight
fakeram_256x128 macros, and drains a trigger window to host memory over a
256-bit AXI4 write master. Registers sit on an AXI4-Lite slave.

![placed partition](doc/images/mogote_chan_placed.png)

## Status

This is a trial netlist: both levels are synthesized at full size and taken
through placement. Nothing is signed off yet. The table gives the targets of
the statement of work against what has been measured, with the run that
measured it. Rows without a figure have not been run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells | about 24,000 (ceiling 48,000) | | |
| Top own cells | about 16,000 (ceiling 32,000) | | |
| Placed setup slack, clk_core, partition (SS) | within 5% of the period | | |
| Placed setup slack, top (SS) | within 5% of the period | | |
| Utilization, partition / top | 54% / 52% | | |
| bench line rate / merge rate | 100% / 100% | | |

Open items stand in `signoff/pending` with their figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model |
| murphi/ | Murphi models of the merge protocol (`make model`) |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement and scan scripts, settings by level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| scripts/ | the project's own target checks |
| doc/ | specification, interface, plan, review, integration notes |
| runs/ | run table and run records |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
the tools listed in tools/README.rst, and the `signoff` command, which is the
project's sign-off. `make help` lists the targets. `.ci/run` runs the landing
checks.
