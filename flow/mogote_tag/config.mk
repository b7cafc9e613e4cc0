# Top settings, by stage

# Design
DESIGN    = mogote_tag
RTL_FILES = rtl/mogote_pkg.sv rtl/sync_2ff.sv rtl/clk_gate.sv rtl/ram_256x128.sv \
            $(sort $(wildcard rtl/tag_*.sv)) rtl/mogote_chan.sv rtl/mogote_tag.sv
SDC_FUNC  = constraints/mogote_tag.func.sdc
SDC_SHIFT = constraints/mogote_tag.shift.sdc
CLOCKS    = clk_core clk_cfg clk_lnk0 clk_lnk1 clk_lnk2 clk_lnk3

PARTITION     = mogote_chan
PARTITION_DIR = build/$(PARTITION)
SRAM          = fakeram_256x128

# Synthesis
# The partitions are hardened apart and stay black boxes without timing, so
# the top's netlist can be built before their abstract. The layout stages
# read the abstract as a macro.
VT_LIST    = LVT RVT SLVT
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
BLACKBOXES = $(PARTITION)
MACRO_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(PARTITION_DIR)/$(PARTITION).lef
MACRO_LIBS = $(LIB_DIR)/$(SRAM).lib $(PARTITION_DIR)/$(PARTITION)_SS.lib
$(BUILD)/stamps/synth $(BUILD)/1_synth.v: MACRO_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
$(BUILD)/stamps/synth $(BUILD)/1_synth.v: MACRO_LIBS = $(LIB_DIR)/$(SRAM).lib

# Floorplan
# Utilization counts the top's own cells with taps, the SRAMs and the
# partitions' footprints over the core. The partition column sets the core
# height, and the width follows from the utilization. The free width east of
# the partitions is split between the datapath strip and the drain band by
# the share of flops in WEST_GROUP and EAST_GROUP.
CORE_UTILIZATION = 52
CORE_MARGIN      = 2.16
PLACE_GROWTH_PCT = 30
TAP_DISTANCE     = 25
PARTITION_GAP    = 10
COLUMN_MARGIN    = 2.7
RING_CHANNEL     = 20
MACRO_HALO       = 2
MIN_BAND         = 10
SHARED_BOX       = 20
WEST_GROUP       = u_datapath.*
EAST_GROUP       = u_drain.*

# Pins: edge, stretch and port patterns. The PCS ports stand in line with the
# partition pins that they feed. clk_core and rst_core_n take the middle of
# the east edge. The ring stretch faces the SRAM columns and the logic beside
# them, and the strip stretch the datapath strip.
PIN_SIDES = \
  left:partitions:pcs*,clk_lnk*,rst_lnk*_n \
  right:middle:clk_core,rst_core_n \
  right:ring:m_axi_* \
  top:ring:trig_in*,s_axil_*,irq,clk_cfg,rst_cfg_n \
  top:strip:scan_*
PIN_LAYER_HOR = M4
PIN_LAYER_VER = M5

# Power grid
# M1 and M2 rails, M5 and M6 straps between the macros, and M7 straps over the
# whole die, which land on the partitions' M6 pins and are the top's own
# supply pins. Over the SRAMs, whose pins are M4 bars, M5 and M6 straps come
# between the bars and the M7 straps.
PDN_RAIL_WIDTH   = 0.018
PDN_M5_WIDTH     = 0.12
PDN_M5_PITCH     = 5.4
PDN_M5_OFFSET    = 1.35
PDN_M6_WIDTH     = 0.288
PDN_M6_PITCH     = 10.8
PDN_M6_OFFSET    = 2.7
PDN_M7_WIDTH     = 0.288
PDN_M7_PITCH     = 10.8
PDN_M7_OFFSET    = 2.7
PDN_M7_CUT_PITCH = 0.34 0.08
PDN_PIN_LAYER    = M7

# Placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY     = 0.6

# Scan
# Twenty chains reach the top's ports. Chains 0 to 15 are the partitions'
# (scan_in[4N+3:4N] through u_chanN), wired in the RTL. The top's own flops
# form chains 16 to 19.
SCAN_CHAINS      = 20
SCAN_FIRST_CHAIN = 16
SCAN_CELL_MAP    = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_NO_END      = *meta*
SCAN_EXEMPT      = ICG* $(SRAM) $(PARTITION)
SCAN_EN_PORT     = scan_en
SCAN_EN_FANOUT   = 32
SCAN_EN_BUFFER   = BUFx4_ASAP7_75t_L
SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L

# The top's own stage scripts, where the generic ones do not serve
FLOORPLAN_SCRIPT = flow/$(LEVEL)/floorplan.tcl
PDN_SCRIPT       = flow/$(LEVEL)/pdn.tcl
STITCH_SCRIPT    = flow/$(LEVEL)/scan_stitch.tcl
PICTURE_SCRIPT   = flow/$(LEVEL)/picture.tcl
FLOORPLAN_VARS_LEVEL = PARTITION SRAM MACRO_HALO PARTITION_GAP COLUMN_MARGIN RING_CHANNEL MIN_BAND \
                       SHARED_BOX WEST_GROUP EAST_GROUP PIN_SIDES
PDN_VARS_LEVEL       = PDN_M7_WIDTH PDN_M7_PITCH PDN_M7_OFFSET PDN_M7_CUT_PITCH MACRO_HALO
STITCH_VARS_LEVEL    = SCAN_FIRST_CHAIN

# Settings of the top's own scripts, beside those that the Makefile exports
export PARTITION SRAM MACRO_HALO PARTITION_GAP COLUMN_MARGIN RING_CHANNEL MIN_BAND
export SHARED_BOX WEST_GROUP EAST_GROUP PIN_SIDES PDN_M7_WIDTH PDN_M7_PITCH PDN_M7_OFFSET
export PDN_M7_CUT_PITCH SCAN_FIRST_CHAIN

# The top is not placed by the landing flow, so early sign-off reads its netlist
EARLY_INPUT = $(BUILD)/1_synth.v
