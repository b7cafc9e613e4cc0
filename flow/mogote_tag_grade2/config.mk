# Top level, speed grade 2
#
# Release 1.1 at the grade's clocks, with the grade's RTL changes, on grade
# 1's floorplan, grid, clock and scan plan. The RTL is the grade's copy under
# GRADE2_SOURCE, and the partition is the grade's own.

include flow/mogote_tag/config.mk

GRADE2_SOURCE = build/grade2/src
RTL_FILES    := $(patsubst rtl/%,$(GRADE2_SOURCE)/rtl/%,$(RTL_FILES))
SDC_FUNC      = constraints/mogote_tag_grade2.func.sdc
SDC_SHIFT     = constraints/mogote_tag_grade2.shift.sdc
PARTITION_DIR = build/$(PARTITION)_grade2

# The copy is made before synthesis reads it
$(BUILD)/stamps/synth: grade2-source

# Outline
# The grade keeps grade 1's outline, 3,139 sites of core width. Sized by
# utilization, its 640 more cells at synthesis widened the core by 14 sites.
CORE_SITES = 3139

# Host ports
# Repair and routing time the host ports 25 ps tighter than the constraints,
# for the port budgets of sign-off and flat timing (flow/mogote_tag/host_ports.sdc).
FLOW_SDC_FUNC = flow/mogote_tag/host_ports.sdc

# ECO on extracted parasitics
# m_axi_wready reaches the drain's entry registers, whose D pins take hold
# buffers for shift mode at FF and have about 150 ps for the path at SS in
# func. The pass at FF put a hold buffer on the shared part of those paths
# and took 50 ps of setup at SS, so a last pass times SS and FF together.
# Timed together, the port budgets come out a few ps off, and the last pass
# left two of those D pins 0.9 ps short of hold in shift mode at FF, timed
# alone. The pins pass puts a buffer before the gate input that each miss
# enters by, which the late paths do not use.
# Hold is repaired only in the passes that hold FF: at SS and TT, hold has
# 11 ps and more, and the repair padded 280 paths there at the cost of setup.
# The cells are 8% of the core, so the repair may spend 20% of cell area
# for 1% of the period, where the router's default stopped at 2.7%.
ECO_CORNERS         = SS TT FF SS,FF FF/pins
ECO_HOLD_CORNERS    = FF
ECO_HOLD_PIN_BUFFER = BUFx2_ASAP7_75t_SL
ECO_AREA_PER_PERIOD = 20

# Gaps between partitions
# The grade's placement put 598 cells in the gap between u_chan1 and u_chan2
# (363 at release 1.2), and detailed routing did not converge at the gap's
# mouth. The grade keeps its cells out of the gaps.
PARTITION_GAP_BLOCKED = 1

# The top's own scripts serve the grade unchanged. The clock tree script
# sources its scan reorder from the level's folder, where a link stands.
FLOORPLAN_SCRIPT = flow/mogote_tag/floorplan.tcl
PDN_SCRIPT       = flow/mogote_tag/pdn.tcl
STITCH_SCRIPT    = flow/mogote_tag/scan_stitch.tcl
PICTURE_SCRIPT   = flow/mogote_tag/picture.tcl
CTS_SCRIPT       = flow/mogote_tag/cts.tcl
CTS_HELPERS_SUM  = $(shell sha256sum flow/mogote_tag/clock_common.tcl flow/mogote_tag/scan_reorder.tcl)

# Clock gates copied by the tree script, one copy for each 16 nearby
# registers. The grade's drain has a gate for each output buffer entry and
# one for the high half in place of grade 1's output gate. The record
# select's gate is copied too, since its enable, the merge's pop, comes late
# in the cycle.
CTS_SPLIT_GATES = u_drain.u_entry_gate0.u_icg u_drain.u_entry_gate1.u_icg u_drain.u_high_gate.u_icg \
                  u_drain.u_buffer_gate.u_icg u_datapath.u_select.u_gate.u_icg

# Own checks, by the top's limits, on the grade's partition. The four-state,
# latency, flush and scan checks read the grade's copy, made first.
CHECK_RULES     = mogote_tag
PARTITION_LEVEL = $(PARTITION)_grade2
CHECK_DESIGN    = $(GRADE2_SOURCE)/design.json
XCHECK_RTL      = $(GRADE2_SOURCE)/rtl
CHECK_MODELS    = $(GRADE2_SOURCE)/tb/models
SPEC_LIMITS     = signoff/$(LEVEL).limits.toml
check-xcheck check-latency check-flush check-scan: grade2-source

# Runs that reach the XOFF mark. The bench waits in ns, which at the grade's
# clocks are fewer core and link cycles, and the windows and registers runs
# then no longer fill a frame FIFO to the mark (grade 1: 1 and 20 crossings).
LATENCY_XOFF_RUNS = workload resets join stall skew long ppm
