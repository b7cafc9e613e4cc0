# Functional ECO of the top, on the routed database of release 1.0
#
# The top's settings serve unchanged. Only the RTL differs: a copy of the
# 1.0 RTL with the patches of eco/ applied, synthesized by the same step.

include flow/mogote_tag/config.mk

ECO_OF     = mogote_tag
ECO_SOURCE = build/eco/src
ECO_START  = build/$(ECO_OF)/final.odb
RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

# The top's own picture script draws the ECO top too
PICTURE_SCRIPT = flow/$(ECO_OF)/picture.tcl

# The copy is made before synthesis reads it
$(BUILD)/stamps/synth: eco-source

# Own checks of the ECO layout, by the top's limits. Flops, chains and the
# placed rows are the 1.0 top's, and the four-state, latency and flush
# checks read the patched copy.
CHECK_RULES  = $(ECO_OF)
SCAN_ORDER   = build/$(ECO_OF)/reports/scan_order.txt
PLACED_DEF   = build/$(ECO_OF)/7_dpl.def
CHECK_DESIGN = $(ECO_SOURCE)/design.json
XCHECK_RTL   = $(ECO_SOURCE)/rtl
