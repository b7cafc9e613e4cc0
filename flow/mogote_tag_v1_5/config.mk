# Top level, release 1.5
#
# Release 1.1's top with the mends of releases 1.3, 1.4 and 1.5, laid out again
# from its RTL on the 1.0 top's floorplan, grid, clock and scan plan. The RTL
# is the copy under V15_SOURCE.

include flow/mogote_tag/config.mk

V15_SOURCE = build/v1_5/src
RTL_FILES := $(patsubst rtl/%,$(V15_SOURCE)/rtl/%,$(RTL_FILES))

# The copy is made before synthesis reads it
$(BUILD)/stamps/synth: v1_5-source

# Outline
# Release 1.5 keeps the 1.0 top's outline, 3,139 sites of core width
CORE_SITES = 3139

# The top's own scripts serve unchanged. The clock tree script sources its
# scan reorder from the level's folder, where a link stands.
FLOORPLAN_SCRIPT = flow/mogote_tag/floorplan.tcl
PDN_SCRIPT       = flow/mogote_tag/pdn.tcl
STITCH_SCRIPT    = flow/mogote_tag/scan_stitch.tcl
PICTURE_SCRIPT   = flow/mogote_tag/picture.tcl
CTS_SCRIPT       = flow/mogote_tag/cts.tcl
CTS_HELPERS_SUM  = $(shell sha256sum flow/mogote_tag/clock_common.tcl flow/mogote_tag/scan_reorder.tcl)

# Own checks, by the top's limits. The four-state, latency, flush and scan
# checks read release 1.5's copy, made first.
CHECK_RULES  = mogote_tag
CHECK_DESIGN = $(V15_SOURCE)/design.json
XCHECK_RTL   = $(V15_SOURCE)/rtl
CHECK_MODELS = $(V15_SOURCE)/tb/models
SPEC_LIMITS  = signoff/mogote_tag.limits.toml
check-xcheck check-latency check-flush check-scan: v1_5-source

# Runs that reach the XOFF mark. Since release 1.3's bench the registers run
# no longer fills a frame FIFO to the mark, on release 1.1's RTL as well.
LATENCY_XOFF_RUNS = workload resets join stall skew windows long ppm
