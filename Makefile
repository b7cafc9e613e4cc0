# Mogote-TAG implementation flow
#
#   make synth floorplan scan pdn place stitch dpl   LEVEL=mogote_chan|mogote_tag_v1_5|...
#   make cts repair grt drt eco fill final gds views LEVEL=mogote_chan|mogote_tag_v1_5|...
#   make ci-flow equivalence early check-floorplan picture signoff-run bench model clean
#   make signoff   every level of the release from clean, their whole sign-off and the checks

LEVEL ?= mogote_chan
BUILD  = build/$(LEVEL)

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := dpl

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/platform.mk

PYTHON   ?= python3
OPENROAD ?= openroad
SIGNOFF  ?= signoff
SDC_HELPER_DIR ?= /opt/signoff

STAMPS  = $(BUILD)/stamps
LOGS    = $(BUILD)/logs
REPORTS = $(BUILD)/reports

# Settings that the stage scripts read from the environment
export LEVEL BUILD DESIGN THREADS
export RTL_FILES SDC_FUNC SDC_SHIFT FLOW_SDC_FUNC FLOW_SDC_SHIFT FLOW_HOLD_TCL SDC_HELPER_DIR CLOCKS
export VT_LIST DONT_USE BLACKBOXES MACRO_LEFS MACRO_LIBS TIE_LOW TIE_HIGH
export TECH_LEF CELL_LEFS TRACKS_TCL RC_TCL LIBS_SS LIBS_TT LIBS_FF
export PLACE_SITE TAP_CELL TAP_DISTANCE
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN PLACE_GROWTH_PCT
export PIN_REGIONS PIN_LAYER_HOR PIN_LAYER_VER KEEPOUTS
export PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET
export PDN_M6_WIDTH PDN_M6_PITCH PDN_M6_OFFSET PDN_PIN_LAYER
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export SCAN_CHAINS SCAN_CELL_MAP SCAN_NO_END SCAN_EXEMPT SCAN_EN_PORT
export SCAN_EN_FANOUT SCAN_EN_BUFFER SCAN_OUT_BUFFER
export CTS_WIRE_LAYER CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export MODES REPAIR_CORNERS ECO_CORNERS SIGNOFF_CORNERS MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF
export SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT PORT_BUFFER GRT_ADJUSTMENT DRT_END_ITER DRT_SEED
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS ECO_AREA_PER_PERIOD ECO_HOLD_CORNERS ECO_HOLD_PIN_BUFFER FILL_CELLS RCX_RULES PNR_HOOKS

# Content stamps
#
# A stage reruns when the content of its input files or the value of its
# settings changes, never for a date alone. Each stamp holds one hash of both
# and is rewritten only when that hash differs, so a stage that remakes an
# identical file leaves the stages after it alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Stage run with its own log and its run time
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	  if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -40 $(LOGS)/$(1).log; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

COMMON_TCL  = flow/common.tcl
CORNERS_TCL = flow/corners.tcl $(COMMON_TCL) $(PNR_HOOKS)

# Kit files of the stages from the clock tree on, where the platform file
# does not name them
RCX_RULES    ?= $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# A level may name scripts of its own, and the settings that they add
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PDN_SCRIPT       ?= flow/pdn.tcl
STITCH_SCRIPT    ?= flow/scan_stitch.tcl
PICTURE_SCRIPT   ?= flow/picture.tcl
CTS_SCRIPT       ?= flow/cts.tcl
REPAIR_SCRIPT    ?= flow/repair.tcl
GRT_SCRIPT       ?= flow/global_route.tcl
DRT_SCRIPT       ?= flow/detail_route.tcl
ECO_SCRIPT       ?= flow/eco.tcl
FILL_SCRIPT      ?= flow/fill.tcl
FINAL_SCRIPT     ?= flow/final.tcl
GDS_SCRIPT       ?= flow/gds.py
VIEWS_SCRIPT     ?= flow/views.tcl

SYNTH_VARS     = DESIGN VT_LIST DONT_USE BLACKBOXES MACRO_LIBS MACRO_LEFS TIE_LOW TIE_HIGH \
                 THREADS SYNTH_VERSION
FLOORPLAN_VARS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN PLACE_GROWTH_PCT TAP_CELL TAP_DISTANCE \
                 PIN_REGIONS PIN_LAYER_HOR PIN_LAYER_VER KEEPOUTS MACRO_LEFS SCAN_CELL_MAP THREADS PNR_VERSION
SCAN_VARS      = SCAN_CELL_MAP SCAN_EXEMPT SCAN_EN_PORT PNR_VERSION
PDN_VARS       = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_PITCH \
                 PDN_M6_OFFSET PDN_PIN_LAYER PNR_VERSION
PLACE_VARS     = SCAN_EN_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY DONT_USE THREADS PNR_VERSION
STITCH_VARS    = SCAN_CHAINS SCAN_NO_END SCAN_EN_PORT SCAN_EN_FANOUT SCAN_EN_BUFFER SCAN_OUT_BUFFER \
                 PNR_VERSION
DPL_VARS       = DONT_USE THREADS PNR_VERSION
CTS_VARS       = CTS_WIRE_LAYER CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW CTS_CLUSTER_SIZE \
                 CTS_CLUSTER_DIAMETER DONT_USE THREADS PNR_VERSION
REPAIR_VARS    = MODES REPAIR_CORNERS MACRO_LIBS_SS MACRO_LIBS_FF CTS_WIRE_LAYER SETUP_MARGIN \
                 HOLD_MARGIN HOLD_BUFFER_PERCENT PORT_BUFFER DONT_USE THREADS PNR_VERSION
GRT_VARS       = $(REPAIR_VARS) GRT_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
DRT_VARS       = MODES REPAIR_CORNERS DRT_END_ITER DRT_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                 THREADS PNR_VERSION
ECO_VARS       = MODES ECO_CORNERS MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF ECO_SETUP_MARGIN \
                 ECO_HOLD_MARGIN ECO_ROUNDS ECO_AREA_PER_PERIOD ECO_HOLD_CORNERS ECO_HOLD_PIN_BUFFER DONT_USE \
                 THREADS PNR_VERSION
FILL_VARS      = FILL_CELLS PNR_VERSION
FINAL_VARS     = MODES SIGNOFF_CORNERS MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF THREADS PNR_VERSION
GDS_VARS       = DESIGN GDS_ALLOW_EMPTY
FLOORPLAN_VARS += $(FLOORPLAN_VARS_LEVEL)
PDN_VARS       += $(PDN_VARS_LEVEL)
STITCH_VARS    += $(STITCH_VARS_LEVEL)
CTS_VARS       += $(CTS_VARS_LEVEL)
REPAIR_VARS    += $(REPAIR_VARS_LEVEL)
GRT_VARS       += $(GRT_VARS_LEVEL)
DRT_VARS       += $(DRT_VARS_LEVEL)
ECO_VARS       += $(ECO_VARS_LEVEL)
FINAL_VARS     += $(FINAL_VARS_LEVEL)

FORCE:

# Synthesis

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(MACRO_LIBS),$(SYNTH_VARS))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,$(RUN_SYNTH))
	ln -sf 1_synth.v $(BUILD)/synth.v

# Floorplan, scan swap and power grid

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(SDC_FUNC) $(FLOORPLAN_SCRIPT) $(COMMON_TCL),$(FLOORPLAN_VARS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_floorplan,$(RUN_PNR) $(FLOORPLAN_SCRIPT))

$(STAMPS)/scan: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(COMMON_TCL),$(SCAN_VARS))

$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(call run_stage,3_scan,$(RUN_PNR) flow/scan_swap.tcl)

$(STAMPS)/pdn: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$< $(PDN_SCRIPT) $(COMMON_TCL),$(PDN_VARS))

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,4_pdn,$(RUN_PNR) $(PDN_SCRIPT))

# Placement, scan stitching and legalization

$(STAMPS)/place: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$< $(SDC_FUNC) flow/place.tcl $(COMMON_TCL),$(PLACE_VARS))

$(BUILD)/5_gpl.odb: $(STAMPS)/place
	$(call run_stage,5_gpl,$(RUN_PNR) flow/place.tcl)

$(STAMPS)/stitch: $(BUILD)/5_gpl.odb FORCE
	$(call stamp,$< $(STITCH_SCRIPT) $(COMMON_TCL),$(STITCH_VARS))

$(BUILD)/6_stitch.odb: $(STAMPS)/stitch
	$(call run_stage,6_stitch,$(RUN_PNR) $(STITCH_SCRIPT))

$(STAMPS)/dpl: $(BUILD)/6_stitch.odb FORCE
	$(call stamp,$< $(SDC_FUNC) flow/detail_place.tcl $(COMMON_TCL),$(DPL_VARS))

$(BUILD)/7_dpl.odb: $(STAMPS)/dpl
	$(call run_stage,7_dpl,$(RUN_PNR) flow/detail_place.tcl)

# Clock tree, repair behind it, and global route

SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT)

# Repair and routing also read the flow's own constraints of each mode, where a level has them
REPAIR_SDC_FILES = $(SDC_FILES) $(FLOW_SDC_FUNC) $(FLOW_SDC_SHIFT) $(FLOW_HOLD_TCL)

$(STAMPS)/cts: $(BUILD)/7_dpl.odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(CTS_SCRIPT) $(CORNERS_TCL),$(CTS_VARS))

$(BUILD)/8_cts.odb: $(STAMPS)/cts
	$(call run_stage,8_cts,$(RUN_PNR) $(CTS_SCRIPT))

$(STAMPS)/repair: $(BUILD)/8_cts.odb FORCE
	$(call stamp,$< $(REPAIR_SDC_FILES) $(REPAIR_SCRIPT) $(CORNERS_TCL) $(RCX_RULES) $(MACRO_LIBS),$(REPAIR_VARS))

$(BUILD)/9_repair.odb: $(STAMPS)/repair
	$(call run_stage,9_repair,$(RUN_PNR) $(REPAIR_SCRIPT))

$(STAMPS)/grt: $(BUILD)/9_repair.odb FORCE
	$(call stamp,$< $(REPAIR_SDC_FILES) $(GRT_SCRIPT) $(CORNERS_TCL) $(RCX_RULES) $(MACRO_LIBS),$(GRT_VARS))

$(BUILD)/10_grt.odb: $(STAMPS)/grt
	$(call run_stage,10_grt,$(RUN_PNR) $(GRT_SCRIPT))

# Detailed route, timing ECO on extracted parasitics, and fill

$(STAMPS)/drt: $(BUILD)/10_grt.odb FORCE
	$(call stamp,$< $(REPAIR_SDC_FILES) $(DRT_SCRIPT) $(CORNERS_TCL),$(DRT_VARS))

$(BUILD)/11_drt.odb: $(STAMPS)/drt
	$(call run_stage,11_drt,$(RUN_PNR) $(DRT_SCRIPT))

# A functional ECO level (ECO_OF set) makes its 12_eco from the routed level
# that it patches, in eco/eco.mk
ifeq ($(ECO_OF),)
$(STAMPS)/eco: $(BUILD)/11_drt.odb FORCE
	$(call stamp,$< $(REPAIR_SDC_FILES) $(ECO_SCRIPT) $(CORNERS_TCL) $(RCX_RULES) $(MACRO_LIBS),$(ECO_VARS))

# One pass a corner, each on the database of the pass before
ECO_PASSES = from=11_drt; for corner in $(ECO_CORNERS); do \
  ECO_CORNER=$$corner ECO_FROM=$$from $(RUN_PNR) $(ECO_SCRIPT) || exit 1; from=12_eco; done

$(BUILD)/12_eco.odb: $(STAMPS)/eco
	$(call run_stage,12_eco,$(SHELL) -c '$(ECO_PASSES)')
endif

$(STAMPS)/fill: $(BUILD)/12_eco.odb FORCE
	$(call stamp,$< $(FILL_SCRIPT) $(COMMON_TCL),$(FILL_VARS))

$(BUILD)/13_fill.odb: $(STAMPS)/fill
	$(call run_stage,13_fill,$(RUN_PNR) $(FILL_SCRIPT))

# Final files: database, DEF, netlist and parasitics, then the GDS

$(STAMPS)/final: $(BUILD)/13_fill.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FINAL_SCRIPT) $(CORNERS_TCL) $(RCX_RULES) $(MACRO_LIBS),$(FINAL_VARS))

# The first pass writes the files, and each pass times one corner
FINAL_PASSES = write=1; for corner in $(SIGNOFF_CORNERS); do \
  FINAL_CORNER=$$corner FINAL_WRITE=$$write $(RUN_PNR) $(FINAL_SCRIPT) || exit 1; write=0; done

$(BUILD)/final.odb: $(STAMPS)/final
	$(call run_stage,final,$(SHELL) -c '$(FINAL_PASSES)')

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

$(STAMPS)/gds: $(BUILD)/final.def FORCE
	$(call stamp,$< $(GDS_SCRIPT) $(KLAYOUT_TECH) $(CELL_GDS) $(MACRO_GDS),$(GDS_VARS))

$(BUILD)/final.gds: $(STAMPS)/gds
	$(call run_stage,gds,$(KLAYOUT_PYTHON) $(GDS_SCRIPT) --def $(BUILD)/final.def --top $(DESIGN) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	  $(if $(GDS_ALLOW_EMPTY),--allow-empty $(GDS_ALLOW_EMPTY)) --out $@)

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/3_scan.odb
pdn:       $(BUILD)/4_pdn.odb
place:     $(BUILD)/5_gpl.odb
stitch:    $(BUILD)/6_stitch.odb
dpl:       $(BUILD)/7_dpl.odb
cts:       $(BUILD)/8_cts.odb
repair:    $(BUILD)/9_repair.odb
grt:       $(BUILD)/10_grt.odb
drt:       $(BUILD)/11_drt.odb
eco:       $(BUILD)/12_eco.odb
fill:      $(BUILD)/13_fill.odb
final:     $(BUILD)/final.odb
gds:       $(BUILD)/final.gds

# Landing checks of the partition: constraints, placement and supplies on the
# legal placed database, then its netlist against the RTL

ci-flow: $(BUILD)/7_dpl.odb
	$(call run_stage,ci_func,MODE=func $(RUN_PNR) flow/checks.tcl)
	$(call run_stage,ci_shift,MODE=shift $(RUN_PNR) flow/checks.tcl)
	@untimed=$$(comm -12 <(sort $(REPORTS)/unconstrained_func.txt) <(sort $(REPORTS)/unconstrained_shift.txt)); \
	  if [ -n "$$untimed" ]; then echo "unconstrained in every mode:"; echo "$$untimed"; exit 1; fi
	@echo "ci-flow: constraints, placement and supplies are clean"

include tools/equivalence.mk

check-floorplan: $(BUILD)/7_dpl.def
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $< --config flow/$(LEVEL)/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --tap-cell $(TAP_CELL)

$(BUILD)/7_dpl.def: $(BUILD)/7_dpl.odb
$(BUILD)/synth.v: $(BUILD)/1_synth.v

EARLY_OUT ?= build/signoff/$(LEVEL).early

early: $(EARLY_INPUT)
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(THREADS) --early $(EARLY_INPUT) --out $(EARLY_OUT)

# Hand-off views and picture

picture: doc/images/$(LEVEL)_placed.png
picture-routed: doc/images/$(LEVEL)_routed.png

doc/images/$(LEVEL)_routed.png: $(BUILD)/final.def $(PICTURE_SCRIPT)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) $(PICTURE_SCRIPT) \
	  > $(LOGS)/picture_routed.log 2>&1 || { tail -20 $(LOGS)/picture_routed.log; exit 1; }

doc/images/$(LEVEL)_placed.png: $(BUILD)/7_dpl.def $(PICTURE_SCRIPT)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) $(PICTURE_SCRIPT) \
	  > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# Views of the routed level for its parent. The timing views take no driving
# cell on the clock ports, which would otherwise be counted into every arc.
views: $(BUILD)/$(DESIGN).lef $(foreach c,SS TT FF,$(BUILD)/$(DESIGN)_$(c).lib)
abstract: views

$(BUILD)/$(DESIGN).lef: $(BUILD)/final.odb $(VIEWS_SCRIPT)
	$(call run_stage,views_lef,VIEW=lef $(RUN_PNR) $(VIEWS_SCRIPT))

$(BUILD)/views.sdc: $(SDC_FUNC)
	grep -v '^ *set_driving_cell' $< > $@

$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/views.sdc $(VIEWS_SCRIPT) $(CORNERS_TCL)
	$(call run_stage,views_$*,VIEW=lib CORNER=$* $(RUN_PNR) $(VIEWS_SCRIPT))

# Hand-off of the signed-off level to chip integration, one folder a level
#
# Every file is written from the level's final files alone. Their stamp hashes
# them instead of naming them as prerequisites, so a hand-off never starts the
# flow, and any folder that holds a level's final files serves as BUILD
# (make LEVEL=mogote_tag BUILD=DIR PARTITION_DIR=DIR handoff). The Liberty
# marks what rests on a macro with a typical view only.
HANDOFF_ROOT      ?= build/handoff
HANDOFF           ?= $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_PARTITION ?= $(HANDOFF_ROOT)/$(PARTITION_LEVEL)
HANDOFF_CORNERS    = SS TT FF
HANDOFF_FINAL      = $(foreach ext,odb def v spef gds,$(BUILD)/final.$(ext))
SPEC_LIMITS       ?= signoff/$(DESIGN).limits.toml
HANDOFF_INPUTS     = $(HANDOFF_FINAL) $(SDC_FILES) $(VIEWS_SCRIPT) $(CORNERS_TCL) $(MACRO_LEFS) \
                     $(sort $(MACRO_LIBS_SS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF)) \
                     $(if $(SRAM),$(SPEC_LIMITS))
HANDOFF_VARS       = DESIGN LIBS_SS LIBS_TT LIBS_FF SRAM PNR_VERSION
HANDOFF_FILES      = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .spef .func.sdc .shift.sdc \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

handoff: $(HANDOFF_FILES) $(HANDOFF)/manifest.txt

$(STAMPS)/handoff: FORCE
	@for file in $(HANDOFF_FINAL); do [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; done
	$(call stamp,$(HANDOFF_INPUTS),$(HANDOFF_VARS))

$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef: $(STAMPS)/handoff
	@mkdir -p $(@D)
	cp $(BUILD)/final$(suffix $@) $@

# The level's own constraints, under the design's name
$(HANDOFF)/$(DESIGN).func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff
	$(call run_stage,handoff_lef,VIEW=lef VIEW_DIR=$(HANDOFF) $(RUN_PNR) $(VIEWS_SCRIPT))

$(HANDOFF)/$(DESIGN)_%.lib: $(STAMPS)/handoff $(BUILD)/views.sdc
	$(call run_stage,handoff_$*,VIEW=lib CORNER=$* VIEW_DIR=$(HANDOFF) VIEW_TYPICAL_MACROS='$(SRAM)' \
	  VIEW_LIMITS=$(SPEC_LIMITS) $(RUN_PNR) $(VIEWS_SCRIPT))

# Hashes of the sources and of each view, so that a view can be traced to its database
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@{ sha256sum $(HANDOFF_FINAL) $(SDC_FILES) | sed 's/^/source /'; \
	   cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) | sed 's/^/view /'; } > $@.new
	@mv $@.new $@
	@echo "handoff: $(HANDOFF) written from $(BUILD)"

# Every level, the partition first, since the tops' Liberty reads its views.
# Release 1.5 hands off its own top at grade 1. Speed grade 2's top reads the
# grade's partition.
CHAN_FINAL_BUILD        ?= build/mogote_chan
TOP_FINAL_BUILD         ?= build/mogote_tag_v1_5
GRADE2_CHAN_FINAL_BUILD ?= build/mogote_chan_grade2
GRADE2_TOP_FINAL_BUILD  ?= build/mogote_tag_grade2

handoff-all: handoff-grade1
	$(MAKE) LEVEL=mogote_chan_grade2 BUILD=$(GRADE2_CHAN_FINAL_BUILD) handoff
	$(MAKE) LEVEL=mogote_tag_grade2 BUILD=$(GRADE2_TOP_FINAL_BUILD) PARTITION_DIR=$(GRADE2_CHAN_FINAL_BUILD) handoff

handoff-grade1:
	$(MAKE) LEVEL=mogote_chan BUILD=$(CHAN_FINAL_BUILD) handoff
	$(MAKE) LEVEL=mogote_tag_v1_5 BUILD=$(TOP_FINAL_BUILD) PARTITION_DIR=$(CHAN_FINAL_BUILD) handoff

.PHONY: handoff handoff-all handoff-grade1

# Whole sign-off of the level on its final files
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

signoff-run: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/synth.v
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(THREADS) --out $(SIGNOFF_OUT)

# Every level of release 1.5 rebuilt from clean build folders: the partition
# and the top at grade 1, then grade 2's partition and top. Then the four
# whole sign-offs, each log beside its report folder, in two waves that fit
# the machine's 15 cores and 47 GB: the two partitions on 8 and 7 threads,
# then the two tops on 8 and 7. A top reads its partition's run for its power
# and levels checks, so every partition's run must end before a top starts:
# a top started beside its partition's run looked for it 40 s too early and
# failed both. The 1.0 top and release 1.1's ECO on it are left out; their
# flow is kept in the tree as it stands at release 1.2.
# Then the project's own checks on all four. Every sign-off and the checks run
# even where one of them fails, and the target fails if any of them did.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, one run
# after the other, since each writes that file.
SIGNOFF_FLAGS   ?=
SIGNOFF_WAVES    = mogote_chan_grade2,mogote_chan mogote_tag_grade2,mogote_tag_v1_5
SIGNOFF_LEVELS   = $(subst $(comma), ,$(SIGNOFF_WAVES))
SIGNOFF_THREADS  = mogote_chan=7 mogote_tag_v1_5=7 mogote_chan_grade2=8 mogote_tag_grade2=8
comma := ,

signoff:
	rm -rf build/mogote_chan build/mogote_tag_v1_5 build/eco build/v1_3 build/v1_4 build/v1_5 \
	  build/mogote_chan_grade2 build/mogote_tag_grade2 build/grade2 $(HANDOFF_ROOT)
	$(MAKE) LEVEL=mogote_chan gds views
	$(MAKE) LEVEL=mogote_tag_v1_5 gds
	$(MAKE) LEVEL=mogote_chan_grade2 gds views
	$(MAKE) LEVEL=mogote_tag_grade2 gds
	$(MAKE) handoff-all
	@mkdir -p build/signoff; status=0; \
	  for wave in $(SIGNOFF_WAVES); do \
	    pids=; \
	    for level in $$(echo $$wave | tr , ' '); do \
	      threads=$$(echo " $(SIGNOFF_THREADS) " | sed "s/.* $$level=\([0-9]*\) .*/\1/"); \
	      $(SIGNOFF) run signoff/$$level.toml -j $$threads $(SIGNOFF_FLAGS) --out build/signoff/$$level \
	        > build/signoff/$$level.log 2>&1 & pid=$$!; \
	      if [ -n "$(filter --record,$(SIGNOFF_FLAGS))" ]; then wait $$pid || status=1; else pids="$$pids $$pid"; fi; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	  done; \
	  for level in $(SIGNOFF_LEVELS); do tail -3 build/signoff/$$level.log; done; \
	  $(MAKE) checks || status=1; \
	  exit $$status

# A script of one's own on the level's settings, such as a look at a saved stage
run-script:
	$(RUN_PNR) $(SCRIPT)

# Sign-off of lock, design and bench, and the models of the merge protocol

bench bench-ci: v1_5-source
	$(SIGNOFF) run signoff/mogote_tag_v1_5.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

-include murphi/model.mk
-include scripts/checks.mk
-include eco/eco.mk
-include v1_3/v1_3.mk
-include v1_4/v1_4.mk
-include v1_5/v1_5.mk
-include grade2/grade2.mk
-include scripts/skew_probe.mk

clean:
	rm -rf $(BUILD)

.PHONY: FORCE synth floorplan scan pdn place stitch dpl cts repair grt drt eco fill final gds \
        ci-flow check-floorplan early picture picture-routed views abstract signoff-run signoff run-script bench bench-ci clean
