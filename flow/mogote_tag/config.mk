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
# the share of flops in WEST_GROUP and EAST_GROUP. The SRAM slices of a bank
# stand SRAM_GAP (ten M4 tracks) apart. PORT_COLUMN is the width between the
# core's west edge and the partitions, where the PCS and link reset ports get
# their buffers: a MACRO_HALO next to the partitions and rows wide enough for
# one VDD and one VSS M5 strap, as a multiple of 1.728 um, the smallest step
# that keeps the partitions on every layer's track grid and the site grid.
CORE_UTILIZATION = 52
# A level may fix the core's width in sites instead, as a derived grade keeps
# its base's outline
CORE_SITES       =
CORE_MARGIN      = 2.16
PLACE_GROWTH_PCT = 30
TAP_DISTANCE     = 25
PARTITION_GAP    = 10
PORT_COLUMN      = 6.912
COLUMN_MARGIN    = 2.7
RING_CHANNEL     = 20
SRAM_GAP         = 0.48
MACRO_HALO       = 2
MIN_BAND         = 10
SHARED_BOX       = 20
# A level may keep its cells out of the gaps between partitions
PARTITION_GAP_BLOCKED =
WEST_GROUP       = u_datapath.*
EAST_GROUP       = u_drain.*

# Pins: edge, stretch and port patterns. A port takes the first entry that
# names it. The PCS ports stand in line with the partition pins that they
# feed. clk_core and rst_core_n take the middle of the east edge, with the
# AXI handshakes that enable the drain's 512 output registers beside them,
# level with those registers and the write data pins. The ring stretch faces
# the SRAM columns and the logic beside them, and the strip stretch the
# datapath strip.
PIN_SIDES = \
  left:partitions:pcs*,clk_lnk*,rst_lnk*_n \
  right:middle:m_axi_wready,rst_core_n,clk_core,m_axi_awready,m_axi_bvalid \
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
# The tree's root sits at the centre of its loads, about 290 um from the pin on
# the north edge. A strong buffer at the pin drives that wire, since the port's
# own BUFx2 left 415 ps of slew at the root at SS against 320 ps.
SCAN_EN_PORT_BUFFER = BUFx12f_ASAP7_75t_L
SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L

# Timing views by corner, for the stages from the clock tree on
MACRO_LIBS_SS = $(LIB_DIR)/$(SRAM).lib $(PARTITION_DIR)/$(PARTITION)_SS.lib
MACRO_LIBS_TT = $(LIB_DIR)/$(SRAM).lib $(PARTITION_DIR)/$(PARTITION)_TT.lib
MACRO_LIBS_FF = $(LIB_DIR)/$(SRAM).lib $(PARTITION_DIR)/$(PARTITION)_FF.lib

# Clock tree
# The tree builder makes the register trees of clk_core and clk_cfg in LVT,
# and the top's own script adds the root at the centre, the partition trunk,
# the SRAM branch and the pads that balance them (ps, um). The drain's two
# clock gates, whose enables come from m_axi_wready and the read data, are
# copied first, one copy for each 16 nearby registers, so that each gate is
# clocked close to its registers.
CTS_SCRIPT            = flow/$(LEVEL)/cts.tcl
CTS_WIRE_LAYER        = M5
CTS_BUF_LIST          = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
CTS_ROOT_BUF          = BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW          = 30
CTS_CLUSTER_SIZE      = 24
CTS_CLUSTER_DIAMETER  = 15
CTS_PAD_BUF           = BUFx4f_ASAP7_75t_L
CTS_SRAM_BUF          = BUFx12f_ASAP7_75t_L
CTS_REPEATER_DISTANCE = 150
CTS_TOLERANCE         = 8
CTS_SRAM_LEAD         = 60
CTS_SPLIT_GATES       = u_drain.u_output_gate.u_icg u_drain.u_buffer_gate.u_icg
CTS_GATE_GROUP        = 16

# Repair, in both modes, setup at SS and hold at FF (ps)
MODES               = func shift
REPAIR_CORNERS      = SS FF
SETUP_MARGIN        = 10
HOLD_MARGIN         = 3
HOLD_BUFFER_PERCENT = 10
FLOW_SDC_SHIFT      = flow/mogote_tag/shift_hold.sdc
FLOW_HOLD_TCL       = flow/mogote_tag/scan_hold.tcl
PORT_BUFFER         = BUFx2_ASAP7_75t_R

# Routing, up to M7, the one layer that crosses the partitions
GRT_ADJUSTMENT = 0.25
DRT_END_ITER   = 64
DRT_SEED       = 0

# ECO on extracted parasitics, at every corner that sign-off times (ps)
# Sign-off read the worst setup path, from m_axi_wready, 25 ps below the
# ECO's own figure, hence the larger setup margin.
ECO_CORNERS      = SS TT FF
ECO_SETUP_MARGIN = 25
ECO_HOLD_MARGIN  = 2
ECO_ROUNDS       = 3

# Fill, final files and GDS
# Each Vt has its own implant, so the fillers come in every Vt that is used.
# The partition's routed GDS is the cell of its four instances. The SRAM
# ships with no layout, so its cell stays empty in the top's GDS.
FILL_CELLS      = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
SIGNOFF_CORNERS = SS TT FF
MACRO_GDS       = $(PARTITION_DIR)/final.gds
GDS_ALLOW_EMPTY = $(SRAM)

# The top's own stage scripts, where the generic ones do not serve
FLOORPLAN_SCRIPT = flow/$(LEVEL)/floorplan.tcl
PDN_SCRIPT       = flow/$(LEVEL)/pdn.tcl
STITCH_SCRIPT    = flow/$(LEVEL)/scan_stitch.tcl
PICTURE_SCRIPT   = flow/$(LEVEL)/picture.tcl
# The partition's floorplan settings are exported by a make that runs both
# levels, so the top sets them empty to keep its stamps the same either way
ASPECT_RATIO =
PIN_REGIONS  =
KEEPOUTS     =

FLOORPLAN_VARS_LEVEL = PARTITION SRAM MACRO_HALO PARTITION_GAP PORT_COLUMN COLUMN_MARGIN RING_CHANNEL SRAM_GAP MIN_BAND \
                       SHARED_BOX WEST_GROUP EAST_GROUP PIN_SIDES CORE_SITES PARTITION_GAP_BLOCKED
PDN_VARS_LEVEL       = PDN_M7_WIDTH PDN_M7_PITCH PDN_M7_OFFSET PDN_M7_CUT_PITCH MACRO_HALO
STITCH_VARS_LEVEL    = SCAN_FIRST_CHAIN SCAN_EN_PORT_BUFFER PORT_BUFFER
CTS_VARS_LEVEL       = PARTITION SRAM MACRO_LIBS CTS_PAD_BUF CTS_SRAM_BUF CTS_REPEATER_DISTANCE \
                       CTS_TOLERANCE CTS_SRAM_LEAD CTS_SPLIT_GATES CTS_GATE_GROUP \
                       CTS_HELPERS_SUM

# The clock tree script sources its helpers and the scan reorder, which the
# stage's stamp does not list, so their content enters it as a setting
CTS_HELPERS_SUM = $(shell sha256sum flow/$(LEVEL)/clock_common.tcl flow/$(LEVEL)/scan_reorder.tcl)

# Settings of the top's own scripts, beside those that the Makefile exports
export PARTITION SRAM MACRO_HALO PARTITION_GAP PORT_COLUMN COLUMN_MARGIN RING_CHANNEL SRAM_GAP MIN_BAND CORE_SITES
export PARTITION_GAP_BLOCKED
export SHARED_BOX WEST_GROUP EAST_GROUP PIN_SIDES PDN_M7_WIDTH PDN_M7_PITCH PDN_M7_OFFSET
export PDN_M7_CUT_PITCH SCAN_FIRST_CHAIN SCAN_EN_PORT_BUFFER
export CTS_PAD_BUF CTS_SRAM_BUF CTS_REPEATER_DISTANCE CTS_TOLERANCE CTS_SRAM_LEAD
export CTS_SPLIT_GATES CTS_GATE_GROUP

# The top is not placed by the landing flow, so early sign-off reads its netlist
EARLY_INPUT = $(BUILD)/1_synth.v
