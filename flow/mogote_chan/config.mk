# Channel partition settings, by stage

# Design
DESIGN    = mogote_chan
RTL_FILES = rtl/mogote_pkg.sv rtl/sync_2ff.sv rtl/clk_gate.sv \
            $(sort $(wildcard rtl/chan_*.sv)) rtl/mogote_chan.sv

# The partition's RTL is release 1.5's copy, which adds the frame pulse to the
# core side. The copy is made before synthesis reads it.
RTL_FILES := $(patsubst rtl/%,build/v1_5/src/rtl/%,$(RTL_FILES))
$(BUILD)/stamps/synth: v1_5-source
SDC_FUNC  = constraints/mogote_chan.func.sdc
SDC_SHIFT = constraints/mogote_chan.shift.sdc
CLOCKS    = clk_lnk clk_core

# Synthesis
VT_LIST    = LVT RVT SLVT
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
BLACKBOXES =
MACRO_LEFS =
MACRO_LIBS =

# Floorplan
# Cell area is counted with taps and after the scan swap, over the core area.
# PLACE_GROWTH_PCT is what stitching and repair add before the placed check.
CORE_UTILIZATION = 54
ASPECT_RATIO     = 2.5
CORE_MARGIN      = 1.08
PLACE_GROWTH_PCT = 2.5
TAP_DISTANCE     = 25

# Pins: edge, stretch as shares of the edge from its low end, then ports.
# The record pins take the south half of the east edge, so that the copies
# mirrored in the south half of the top bring them toward its centre.
PIN_REGIONS = \
  left:0-1:pcs_*,clk_lnk,rst_lnk_n \
  right:0.02-0.5:rec_* \
  right:0.5-0.98:cfg_*,ev_*,sts_*,clk_core,rst_core_n,scan_*
PIN_LAYER_HOR = M4
PIN_LAYER_VER = M5

# Keep-out along the record pins: edge, stretch, depth in um, and the density
# that cells may still fill there. The placer left a partial blockage of 50%
# as empty as a full one, so the setting says 100.
KEEPOUTS = right:0.02-0.5:1.5:100

# Power grid
# The M5 straps stand 1.8 um apart for each net, a third of the first pitch.
# At 5.4 um the rails under the CRC's dense XOR logic dropped 1.6% of VDD in
# a vectorless estimate, over the specification's 1% for a partition, and
# 1.8 um brought the same estimate to 0.7%.
PDN_RAIL_WIDTH = 0.018
PDN_M5_WIDTH   = 0.12
PDN_M5_PITCH   = 1.8
PDN_M5_OFFSET  = 0.45
PDN_M6_WIDTH   = 0.288
PDN_M6_PITCH   = 10.8
PDN_M6_OFFSET  = 2.7
PDN_PIN_LAYER  = M6

# Placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
PLACE_DENSITY     = 0.62

# Scan
SCAN_CHAINS      = 4
SCAN_CELL_MAP    = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_NO_END      = *meta*
SCAN_EXEMPT      = ICG*
SCAN_EN_PORT     = scan_en
SCAN_EN_FANOUT   = 32
SCAN_EN_BUFFER   = BUFx4_ASAP7_75t_L
SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L

# Clock tree
# Trunks are estimated on M5, where they are routed. A tree of BUFx12f-class
# cells in LVT keeps insertion under 250 ps at SS, and the skew limit leaves
# room for what routing adds under the specification's 80 ps.
CTS_WIRE_LAYER       = M5
CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
CTS_ROOT_BUF         = BUFx24_ASAP7_75t_L
CTS_MAX_SKEW         = 30
CTS_CLUSTER_SIZE     = 24
CTS_CLUSTER_DIAMETER = 15

# Repair, in both modes, setup at SS and hold at FF (ps)
# The scan chains give several thousand QN to SI paths that meet hold by a
# few ps at FF. A margin of 3 ps pads those that routing is likely to tip
# over, at under 4% of cell area, and the ECO takes the rest on extracted
# parasitics.
MODES               = func shift
REPAIR_CORNERS      = SS FF
SETUP_MARGIN        = 10
HOLD_MARGIN         = 3
HOLD_BUFFER_PERCENT = 20
PORT_BUFFER         = BUFx2_ASAP7_75t_R

# Routing
GRT_ADJUSTMENT = 0.25
DRT_END_ITER   = 64
DRT_SEED       = 0

# ECO on extracted parasitics, a pass for each corner that sign-off times, in
# this order, so that hold at FF is repaired last (ps)
ECO_CORNERS      = SS TT FF
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN  = 2
ECO_ROUNDS       = 3

# Fill and final files
# Each Vt has its own implant, so the fillers come in every Vt that is used.
FILL_CELLS      = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
SIGNOFF_CORNERS = SS TT FF
MACRO_GDS       =
GDS_ALLOW_EMPTY =

# Early sign-off and the floorplan check read this layout
EARLY_INPUT = $(BUILD)/7_dpl.def
