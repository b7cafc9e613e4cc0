# Target checks that sign-off does not make

# Work files of the checks go under CHECKS_DIR, their reports beside the flow's
CHECKS_DIR    ?= build/checks
CHECK_WORK    ?= $(CHECKS_DIR)/$(LEVEL)
CHECK_FIGURES ?= $(CHECK_WORK)/figures
CHECK_REPORTS ?= $(REPORTS)
# A level may be judged by another level's limits, as a functional ECO is by its base level's
CHECK_RULES  ?=
VERDICT       = $(PYTHON) scripts/check_verdict.py $(if $(CHECK_RULES),--rules $(CHECK_RULES))

# The geometry check imports the floorplan check, and no byte code is left beside them
export PYTHONDONTWRITEBYTECODE = 1

# Layout under check: the final files once they exist, else the placed ones
LAYOUT_DEF ?= $(firstword $(wildcard $(BUILD)/final.def) $(BUILD)/7_dpl.def)
PLACED_DEF ?= $(BUILD)/7_dpl.def
SCAN_ORDER ?= $(REPORTS)/scan_order.txt
LAYOUT_V   ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/7_dpl.v)

# Parasitics of a final layout (level, DEF, corner): the flow's own SPEF beside
# the DEF, else sign-off's extraction. Without either, a routed layout is
# extracted afresh and a placed one estimated.
spef_at = $(if $(filter %/final.def,$(2)),$(firstword $(wildcard \
  $(dir $(2))final_$(3).spef $(dir $(2))final.spef \
  build/signoff/$(1)/parasitics/$(3).spef build/signoff/$(1)/parasitics/*.spef)))
spef_of = $(call spef_at,$(LEVEL),$(LAYOUT_DEF),$(1))

RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Level of the partition that a top stands on, whose constraints and checks
# folders its own checks read. A grade's top names its grade's partition.
PARTITION_LEVEL ?= $(PARTITION)

# Cells and macros of one corner. The SRAM has a typical view only.
check_libs = $(LIBS_$(1)) $(if $(PARTITION),$(LIB_DIR)/$(SRAM).lib $(PARTITION_DIR)/$(PARTITION)_$(1).lib)
flat_libs  = $(LIBS_$(1)) $(LIB_DIR)/$(SRAM).lib

HOLD_PATTERN   ?= hold*
HOLD_MASTERS   ?= HB*
HOLD_CELL_LIST ?= $(REPORTS)/hold_cells.txt

# Settings that every timing session reads
check_env = CHECK_WORK=$(CHECK_WORK) CHECK_DEF=$(LAYOUT_DEF) CHECK_SDC_FUNC=$(SDC_FUNC) \
  CHECK_SDC_SHIFT=$(SDC_SHIFT) CHECK_CLOCK_PORTS="$(CLOCKS)" RCX_RULES=$(RCX_RULES) \
  CHECK_FLAT=$(if $(PARTITION),1,0)

# One timing session of the level's layout: script, corner, mode, figure file.
# A session that stops leaves its figures incomplete, which the verdict fails.
define timing_check
	@mkdir -p $(CHECK_FIGURES) $(CHECK_WORK)
	-@$(check_env) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_FIGURES=$(CHECK_FIGURES)/$(4).txt \
	  CHECK_LIBS="$(call check_libs,$(2))" CHECK_SPEF="$(call spef_of,$(2))" \
	  HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_MASTERS='$(HOLD_MASTERS)' HOLD_CELL_LIST=$(HOLD_CELL_LIST) \
	  PARASITICS_OUT=$(CHECK_WORK)/parasitics.spef \
	  $(RUN_PNR) $(1) > $(CHECK_WORK)/$(4).log 2>&1
endef

# Every check of every level. Each prints one line, and all run even where one fails.

LEVEL_CHECKS = check-hold check-slvt check-clocks check-geometry check-scan check-handoff \
               $(if $(PARTITION),check-flat check-xcheck check-latency check-flush,check-gray)

checks:
	@status=0; \
	  $(MAKE) -s -k --no-print-directory checks-grade1 || status=1; \
	  $(MAKE) -s -k --no-print-directory LEVEL=mogote_chan_grade2 PARTITION= level-checks || status=1; \
	  $(MAKE) -s -k --no-print-directory LEVEL=mogote_tag_grade2 level-checks || status=1; \
	  exit $$status

# The levels of release 1.5 at grade 1, which make signoff checks
checks-grade1:
	@status=0; \
	  $(MAKE) -s -k --no-print-directory LEVEL=mogote_chan PARTITION= level-checks || status=1; \
	  $(MAKE) -s -k --no-print-directory LEVEL=mogote_tag_v1_5 level-checks || status=1; \
	  exit $$status

level-checks: $(LEVEL_CHECKS)

# Hold buffer share and hold at TT

check-hold:
	$(call timing_check,scripts/check_hold.tcl,TT,func,hold_func)
	$(call timing_check,scripts/check_hold.tcl,TT,shift,hold_shift)
	@$(VERDICT) --check hold --level $(LEVEL) --report $(CHECK_REPORTS)/check_hold.txt \
	  $(CHECK_FIGURES)/hold_func.txt $(CHECK_FIGURES)/hold_shift.txt

# Flat timing across the hierarchy
#
# Each level's parasitics come from its final SPEF, or else are written from
# its layout here. The partition's are read into every instance.

PARTITION_DEF  ?= $(firstword $(wildcard $(PARTITION_DIR)/final.def) $(PARTITION_DIR)/7_dpl.def)
PARTITION_V    ?= $(firstword $(wildcard $(PARTITION_DIR)/final.v) $(PARTITION_DIR)/7_dpl.v)
PARTITION_SPEF ?= $(firstword $(call spef_at,$(PARTITION_LEVEL),$(PARTITION_DEF),SS) \
                    $(CHECKS_DIR)/$(PARTITION_LEVEL)/parasitics.spef)
TOP_SPEF       ?= $(firstword $(call spef_of,SS) $(CHECK_WORK)/parasitics.spef)
FLAT_PARTITIONS = u_chan0 u_chan1 u_chan2 u_chan3

check-parasitics:
	$(call timing_check,scripts/write_parasitics.tcl,SS,func,parasitics)
	@grep -q '^figure parasitics_written 1' $(CHECK_FIGURES)/parasitics.txt || \
	  { tail -5 $(CHECK_WORK)/parasitics.log; exit 1; }

flat-parasitics:
	@if [ -z "$(call spef_at,$(PARTITION_LEVEL),$(PARTITION_DEF),SS)" ]; then $(MAKE) -s LEVEL=$(PARTITION_LEVEL) PARTITION= \
	    LAYOUT_DEF=$(PARTITION_DEF) CHECK_WORK=$(CHECKS_DIR)/$(PARTITION_LEVEL) CHECK_FIGURES=$(CHECKS_DIR)/$(PARTITION_LEVEL) \
	    check-parasitics; fi
	@if [ -z "$(call spef_of,SS)" ]; then $(MAKE) -s LEVEL=$(LEVEL) check-parasitics; fi

# One flat session: script, corner, mode, figure file. The partition's crossings
# are bounded as its own constraints bound them.
define flat_check
	-@$(check_env) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_FIGURES=$(CHECK_FIGURES)/$(4).txt \
	  CHECK_LIBS="$(call flat_libs,$(2))" FLAT_TOP_V=$(LAYOUT_V) FLAT_PARTITION_V=$(PARTITION_V) \
	  CHECK_PARTITION_SDC_FUNC=constraints/$(PARTITION_LEVEL).func.sdc \
	  CHECK_PARTITION_SDC_SHIFT=constraints/$(PARTITION_LEVEL).shift.sdc \
	  FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_PARTITION_SPEF=$(PARTITION_SPEF) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
	  $(RUN_PNR) $(1) > $(CHECK_WORK)/$(4).log 2>&1
endef

flat_run = $(call flat_check,scripts/check_flat.tcl,$(lastword $(subst _, ,$(1))),$(firstword $(subst _, ,$(1))),flat_$(1))

check-flat: flat-parasitics
	@mkdir -p $(CHECK_FIGURES) $(CHECK_WORK)
	$(call flat_run,func_SS)
	$(call flat_run,func_TT)
	$(call flat_run,func_FF)
	$(call flat_run,shift_SS)
	$(call flat_run,shift_TT)
	$(call flat_run,shift_FF)
	@$(VERDICT) --check flat --level $(LEVEL) --report $(CHECK_REPORTS)/check_flat.txt \
	  $(foreach run,func_SS func_TT func_FF shift_SS shift_TT shift_FF,$(CHECK_FIGURES)/flat_$(run).txt)

# Clock skew and insertion delay, flat at the top

clock_run = $(if $(PARTITION),$(call flat_check,scripts/check_clocks.tcl,$(1),func,clocks_$(1)),$(call timing_check,scripts/check_clocks.tcl,$(1),func,clocks_$(1)))

check-clocks: $(if $(PARTITION),flat-parasitics)
	$(call clock_run,SS)
	$(call clock_run,TT)
	$(call clock_run,FF)
	@$(VERDICT) --check clocks --level $(LEVEL) --report $(CHECK_REPORTS)/check_clocks.txt \
	  $(foreach corner,SS TT FF,$(CHECK_FIGURES)/clocks_$(corner).txt)

# Gray pointer bus skew, in the partition

check-gray:
	$(call timing_check,scripts/check_gray.tcl,SS,func,gray_SS)
	$(call timing_check,scripts/check_gray.tcl,TT,func,gray_TT)
	$(call timing_check,scripts/check_gray.tcl,FF,func,gray_FF)
	@$(VERDICT) --check gray --level $(LEVEL) --report $(CHECK_REPORTS)/check_gray.txt \
	  $(foreach corner,SS TT FF,$(CHECK_FIGURES)/gray_$(corner).txt)

# Vt shares, utilization, shape, channels and routing layers, from the DEF

layout_check = @mkdir -p $(CHECK_FIGURES) && $(PYTHON) scripts/check_geometry.py $(1) --level $(or $(CHECK_RULES),$(LEVEL)) \
  --def $(LAYOUT_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --figures $(CHECK_FIGURES)/$(1).txt

check-slvt:
	$(call layout_check,slvt)
	@$(VERDICT) --check slvt --level $(LEVEL) --report $(CHECK_REPORTS)/check_slvt.txt $(CHECK_FIGURES)/slvt.txt

check-geometry:
	$(call layout_check,geometry) $(if $(filter-out $(PLACED_DEF),$(LAYOUT_DEF)),--placed-def $(PLACED_DEF))
	@$(VERDICT) --check geometry --level $(LEVEL) --report $(CHECK_REPORTS)/check_geometry.txt $(CHECK_FIGURES)/geometry.txt

# Scan shift through every chain of the level's netlist, the top's with its partitions
#
# The cells are modelled from their Liberty functions, which leave out the
# clock gate, so its model is our own.

# Simulation models of the SRAM and the clock gate, beside the level's bench
CHECK_MODELS ?= tb/models

YOSYS        ?= yosys
RUN_VERILATE ?= $(SIM) verilate
CELL_MODELS  = $(CHECKS_DIR)/cells/cells_tt.v
SCAN_WORK    = $(CHECK_WORK)/scan
SCAN_SEED   ?= 1
SCAN_DEFINES = $(if $(PARTITION),-DTOP_LEVEL)
SCAN_CHAINS_ALL = $(if $(PARTITION),20,4)
scan_netlists   = $(if $(PARTITION),$(PARTITION_V)) $(LAYOUT_V)
scan_stripped   = $(if $(PARTITION),$(SCAN_WORK)/partition.v) $(SCAN_WORK)/netlist.v

$(CELL_MODELS): $(LIBS_TT)
	@mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -p "$(foreach lib,$(LIBS_TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

check-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_WORK) $(CHECK_FIGURES)
	@rm -f $(SCAN_WORK)/obj/scan_sim $(SCAN_WORK)/sim.log
	@$(PYTHON) scripts/check_scan.py prepare --figures $(CHECK_FIGURES)/scan.txt \
	  --netlist $(scan_netlists) --stripped $(scan_stripped) --order $(SCAN_ORDER) \
	  $(if $(PARTITION),--partition-order $(PARTITION_DIR)/reports/scan_order.txt --partitions 4) \
	  --chains $(SCAN_CHAINS_ALL) --plusargs $(SCAN_WORK)/plusargs.txt
	-@$(RUN_VERILATE) --binary --timing -O1 -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	  --x-assign unique --x-initial unique $(SCAN_DEFINES) --top-module scan_tb --Mdir $(SCAN_WORK)/obj -o scan_sim \
	  $(CELL_MODELS) tests/scan/icg_cells.v $(if $(PARTITION),$(CHECK_MODELS)/$(SRAM).sv) $(scan_stripped) \
	  tests/scan/scan_tb.sv > $(SCAN_WORK)/build.log 2>&1
	-@$(SCAN_WORK)/obj/scan_sim $$(cat $(SCAN_WORK)/plusargs.txt) +seed=$(SCAN_SEED) $(SCAN_PLUSARGS) \
	  +verilator+rand+reset+2 > $(SCAN_WORK)/sim.log 2>&1
	@$(PYTHON) scripts/check_scan.py judge --figures $(CHECK_FIGURES)/scan.txt --log $(SCAN_WORK)/sim.log
	@$(VERDICT) --check scan --level $(LEVEL) --report $(CHECK_REPORTS)/check_scan.txt $(CHECK_FIGURES)/scan.txt

# Four-state reset check of the top RTL
#
# The bench runs clk_core and the links at the periods of the level's design
# description, clk_core's as the latency check takes it.

XCHECK_WORK  = $(CHECK_WORK)/xcheck
XCHECK_SEED ?= 1
XCHECK_RTL  ?= rtl
XCHECK_FILES = $(addprefix $(XCHECK_RTL)/,mogote_pkg.sv sync_2ff.sv clk_gate.sv ram_256x128.sv) \
               $(sort $(wildcard $(XCHECK_RTL)/chan_*.sv)) $(sort $(wildcard $(XCHECK_RTL)/tag_*.sv)) \
               $(XCHECK_RTL)/mogote_chan.sv $(XCHECK_RTL)/mogote_tag.sv \
               $(CHECK_MODELS)/ICGx1_ASAP7_75t_R.sv $(CHECK_MODELS)/fakeram_256x128.sv tests/xcheck/xcheck_tb.sv

check-xcheck:
	@mkdir -p $(XCHECK_WORK) $(CHECK_FIGURES) $(CHECK_REPORTS)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_WORK)/files.f
	-@core=$$($(LATENCY_RUNS) period --design $(CHECK_DESIGN) 2> $(XCHECK_WORK)/sim.log) && \
	  link=$$($(LATENCY_RUNS) period --design $(CHECK_DESIGN) --port clk_lnk0 2> $(XCHECK_WORK)/sim.log) && \
	  $(RUN_SIM) -f $(XCHECK_WORK)/files.f --top xcheck_tb --seed $(XCHECK_SEED) +period_ns=$$core \
	  +link_period_ns=$$link $(XCHECK_PLUSARGS) > $(XCHECK_WORK)/sim.log 2>&1
	@{ grep -E '^(figure|note) ' $(XCHECK_WORK)/sim.log; grep -q '^xcheck done' $(XCHECK_WORK)/sim.log || \
	  echo "error the simulation did not finish, see $(XCHECK_WORK)/sim.log"; \
	  grep '^unknown ' $(XCHECK_WORK)/sim.log | sed 's/^/note /'; } > $(CHECK_FIGURES)/xcheck.txt || true
	@$(VERDICT) --check xcheck --level $(LEVEL) --report $(CHECK_REPORTS)/check_xcheck.txt $(CHECK_FIGURES)/xcheck.txt

# XOFF and trigger latency, measured in the bench's own runs with a probe bound into the top
#
# The runs and their plusargs come from design.json. Each run below is known to
# reach the mark or fire a trigger in the bench as it stands, and fails where it
# measures none. LATENCY_RTL names another copy of the RTL, as the cases do.

LATENCY_WORK         = $(CHECK_WORK)/latency
CHECK_DESIGN        ?= design.json
LATENCY_RTL         ?= rtl
LATENCY_RUNS         = $(PYTHON) tests/latency/latency_runs.py
LATENCY_TIMEOUT     ?= 120
LATENCY_XOFF_RUNS   ?= workload resets join stall skew windows long registers ppm
LATENCY_TRIGGER_RUNS ?= workload resets lock join stall skew windows long host registers ppm
LATENCY_TRIG_IN_RUNS ?= workload windows

check-latency:
	@mkdir -p $(LATENCY_WORK) $(CHECK_FIGURES) $(CHECK_REPORTS)
	@rm -f $(LATENCY_WORK)/runs.txt $(LATENCY_WORK)/*.log $(LATENCY_WORK)/*.rc
	-@$(LATENCY_RUNS) plan --design $(CHECK_DESIGN) --rtl $(LATENCY_RTL) \
	  --models $(CHECK_MODELS)/ICGx1_ASAP7_75t_R.sv $(CHECK_MODELS)/fakeram_256x128.sv --probe tests/latency/latency_probe.sv \
	  --expect-xoff "$(LATENCY_XOFF_RUNS)" --expect-trigger "$(LATENCY_TRIGGER_RUNS)" \
	  --expect-trig-in "$(LATENCY_TRIG_IN_RUNS)" --filelist $(LATENCY_WORK)/files.f --runs $(LATENCY_WORK)/runs.txt \
	  > $(LATENCY_WORK)/plan.log 2>&1
	-@if [ -f $(LATENCY_WORK)/runs.txt ]; then while read -r name plusargs; do \
	  status=0; timeout $(LATENCY_TIMEOUT) $(RUN_SIM) -f $(LATENCY_WORK)/files.f $$plusargs < /dev/null \
	    > $(LATENCY_WORK)/$$name.log 2>&1 || status=$$?; echo $$status > $(LATENCY_WORK)/$$name.rc; \
	  done < $(LATENCY_WORK)/runs.txt; fi
	@$(LATENCY_RUNS) judge --runs $(LATENCY_WORK)/runs.txt --work $(LATENCY_WORK) --figures $(CHECK_FIGURES)/latency.txt
	@$(VERDICT) --check latency --level $(LEVEL) --report $(CHECK_REPORTS)/check_latency.txt $(CHECK_FIGURES)/latency.txt

# A partition whose frame FIFO is flushed reports no backlog. The bench's own
# runs, planned as for the latency check, with a probe bound into each
# partition that reads only the partition's ports.

FLUSH_WORK    = $(CHECK_WORK)/flush
FLUSH_RTL    ?= rtl
FLUSH_RUNS    = $(PYTHON) tests/flush/flush_runs.py
FLUSH_TIMEOUT ?= 120

check-flush:
	@mkdir -p $(FLUSH_WORK) $(CHECK_FIGURES) $(CHECK_REPORTS)
	@rm -f $(FLUSH_WORK)/runs.txt $(FLUSH_WORK)/*.log $(FLUSH_WORK)/*.rc
	-@$(LATENCY_RUNS) plan --design $(CHECK_DESIGN) --rtl $(FLUSH_RTL) \
	  --models $(CHECK_MODELS)/ICGx1_ASAP7_75t_R.sv $(CHECK_MODELS)/fakeram_256x128.sv --probe tests/flush/flush_probe.sv \
	  --filelist $(FLUSH_WORK)/files.f --runs $(FLUSH_WORK)/runs.txt > $(FLUSH_WORK)/plan.log 2>&1
	-@if [ -f $(FLUSH_WORK)/runs.txt ]; then while read -r name plusargs; do \
	  status=0; timeout $(FLUSH_TIMEOUT) $(RUN_SIM) -f $(FLUSH_WORK)/files.f $$plusargs < /dev/null \
	    > $(FLUSH_WORK)/$$name.log 2>&1 || status=$$?; echo $$status > $(FLUSH_WORK)/$$name.rc; \
	  done < $(FLUSH_WORK)/runs.txt; fi
	@$(FLUSH_RUNS) --runs $(FLUSH_WORK)/runs.txt --work $(FLUSH_WORK) --figures $(CHECK_FIGURES)/flush.txt
	@$(VERDICT) --check flush --level $(LEVEL) --report $(CHECK_REPORTS)/check_flush.txt $(CHECK_FIGURES)/flush.txt

# Hand-off views read back
#
# Each view of the level's hand-off folder is read in fresh sessions: the
# netlist linked against the Liberty views with its parasitics and each mode's
# constraints, the netlist linked against the LEFs, the LEF with the kit's
# technology LEF, and the GDS beside the LEF. The Liberty's port slack is
# compared with the full netlist's, flat at the top, at every corner.

HANDOFF_WORK       = $(CHECK_WORK)/handoff
# Every port but the clocks and the scan ports (timed in shift, where the
# Liberty is not written), each bus at its lowest and highest bit
HANDOFF_PCS_PORTS  = $(foreach n,0 1 2 3,pcs$(n)_rx_data[0] pcs$(n)_rx_data[127] pcs$(n)_rx_check[0] \
                       pcs$(n)_rx_check[31] pcs$(n)_rx_valid pcs$(n)_xoff)
HANDOFF_TOP_PORTS  = rst_core_n rst_cfg_n rst_lnk0_n rst_lnk1_n rst_lnk2_n rst_lnk3_n $(HANDOFF_PCS_PORTS) \
                     m_axi_aresetn m_axi_awaddr[0] m_axi_awaddr[39] m_axi_awlen[0] m_axi_awlen[7] m_axi_awvalid \
                     m_axi_awready m_axi_wdata[0] m_axi_wdata[255] m_axi_wlast m_axi_wvalid m_axi_wready \
                     m_axi_bresp[1] m_axi_bvalid m_axi_bready trig_in[0] trig_in[7] \
                     s_axil_awaddr[2] s_axil_awaddr[11] s_axil_awvalid s_axil_awready s_axil_wdata[0] \
                     s_axil_wdata[31] s_axil_wstrb[0] s_axil_wstrb[3] s_axil_wvalid s_axil_wready s_axil_bresp[0] \
                     s_axil_bresp[1] s_axil_bvalid s_axil_bready s_axil_araddr[2] s_axil_araddr[11] s_axil_arvalid \
                     s_axil_arready s_axil_rdata[0] s_axil_rdata[31] s_axil_rresp[0] s_axil_rresp[1] s_axil_rvalid \
                     s_axil_rready irq
HANDOFF_CHAN_PORTS = rst_lnk_n rst_core_n pcs_rx_data[0] pcs_rx_data[127] pcs_rx_check[0] pcs_rx_check[31] \
                     pcs_rx_valid pcs_xoff rec_valid rec_data[0] rec_data[511] rec_len[0] rec_len[4] rec_ready \
                     cfg_enable cfg_rekey cfg_key_interval[0] cfg_key_interval[7] ev_bad_frame ev_lock_loss \
                     ev_overflow sts_locked sts_backlog
HANDOFF_PORTS     ?= $(if $(PARTITION),$(HANDOFF_TOP_PORTS),$(HANDOFF_CHAN_PORTS))
handoff_libs       = $(LIBS_$(1)) $(if $(SRAM),$(LIB_DIR)/$(SRAM).lib)

# One session: kind, corner, mode, figure file
define handoff_session
	-@HANDOFF=$(HANDOFF) HANDOFF_PARTITION=$(HANDOFF_PARTITION) HANDOFF_SESSION=$(1) CHECK_CORNER=$(2) \
	  CHECK_MODE=$(3) CHECK_FIGURES=$(CHECK_FIGURES)/$(4).txt CHECK_WORK=$(HANDOFF_WORK) \
	  CHECK_LIBS="$(call handoff_libs,$(2))" HANDOFF_PORTS='$(HANDOFF_PORTS)' HANDOFF_INSTANCES='$(FLAT_PARTITIONS)' \
	  HANDOFF_TYPICAL_MACROS='$(SRAM)' HANDOFF_MACRO_LEFS='$(if $(SRAM),$(PLATFORM_DIR)/lef/$(SRAM).lef)' \
	  HANDOFF_FULL_SLACKS=$(HANDOFF_WORK)/full_$(2).txt $(RUN_PNR) scripts/check_handoff.tcl > $(HANDOFF_WORK)/$(4).log 2>&1
endef

# Every session of one corner. The model session reads the full one's slacks.
define handoff_corner
$(call handoff_session,link,$(1),func,handoff_link_func_$(1))
$(call handoff_session,link,$(1),shift,handoff_link_shift_$(1))
$(call handoff_session,full,$(1),func,handoff_full_$(1))
$(call handoff_session,model,$(1),func,handoff_model_$(1))
endef

HANDOFF_RUNS = $(foreach corner,SS TT FF,link_func_$(corner) link_shift_$(corner) full_$(corner) model_$(corner)) layout

check-handoff:
	@mkdir -p $(HANDOFF_WORK) $(CHECK_FIGURES)
	@rm -f $(HANDOFF_WORK)/full_*.txt $(foreach run,$(HANDOFF_RUNS) files,$(CHECK_FIGURES)/handoff_$(run).txt)
	-@$(KLAYOUT_PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --design $(DESIGN) --corners SS TT FF \
	  $(if $(SRAM),--typical-macros $(SRAM)) $(if $(PARTITION),--partition $(PARTITION)) \
	  --figures $(CHECK_FIGURES)/handoff_files.txt > $(HANDOFF_WORK)/files.log 2>&1
	$(call handoff_corner,SS)
	$(call handoff_corner,TT)
	$(call handoff_corner,FF)
	$(call handoff_session,layout,TT,func,handoff_layout)
	@$(VERDICT) --check handoff --level $(LEVEL) --report $(CHECK_REPORTS)/check_handoff.txt \
	  $(foreach run,files $(HANDOFF_RUNS),$(CHECK_FIGURES)/handoff_$(run).txt)

.PHONY: check-handoff

.PHONY: checks checks-grade1 level-checks check-hold check-parasitics flat-parasitics check-flat check-clocks check-gray \
        check-slvt check-geometry check-scan check-xcheck check-latency check-flush

# Each check on a bad input of its own, which it must fail

CASES       = $(CHECKS_DIR)/cases
MAKE_CASE   = $(PYTHON) tests/cases/make_cases.py
CHAN_BUILD  = build/mogote_chan
CHAN_FINAL  = $(firstword $(wildcard $(CHAN_BUILD)/final.def) $(CHAN_BUILD)/7_dpl.def)
CHAN_TREE   = $(CHAN_BUILD)/8_cts.def
CHAN_NET    = $(firstword $(wildcard $(CHAN_BUILD)/final.v) $(CHAN_BUILD)/7_dpl.v)
TOP_PLACED  = build/mogote_tag_v1_5/7_dpl.def
TOP_NET     = $(firstword $(wildcard build/mogote_tag_v1_5/final.v) build/mogote_tag_v1_5/7_dpl.v)

# Case name, then the check and its settings
define expect_fail
	@mkdir -p $(CASES)/$(1)
	@if $(MAKE) -s --no-print-directory $(2) CHECK_REPORTS=$(CASES)/$(1) CHECK_FIGURES=$(CASES)/$(1) \
	    CHECK_WORK=$(CASES)/$(1) > $(CASES)/$(1).log 2>&1; then \
	  echo "case $(1): the check passed its bad input  FAIL"; exit 1; \
	else \
	  echo "case $(1): $$(grep '^check-' $(CASES)/$(1).log | tail -1)"; \
	fi
endef

# The bad inputs are made afresh from the layouts as they stand. No case names a
# layout file as a prerequisite, so a case never starts the flow.

case-hold:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) hold_list --source $(CHAN_FINAL) --out $(CASES)/hold_cells.txt
	$(call expect_fail,hold,check-hold LEVEL=mogote_chan PARTITION= HOLD_CELL_LIST=$(CASES)/hold_cells.txt)

case-slvt:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) slvt --source $(CHAN_FINAL) --out $(CASES)/slvt.def
	$(call expect_fail,slvt,check-slvt LEVEL=mogote_chan PARTITION= LAYOUT_DEF=$(CASES)/slvt.def)

case-clocks:
	$(call expect_fail,clocks,check-clocks LEVEL=mogote_chan PARTITION= LAYOUT_DEF=$(CHAN_BUILD)/7_dpl.def)

case-gray:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) delay --source $(CHAN_TREE) --out $(CASES)/gray.def \
	  --component 'u_fifo.u_wr_ptr_sync.g_bit[2].u_sync.meta$$_DFF_P_' --pin D --count 30
	$(call expect_fail,gray,check-gray LEVEL=mogote_chan PARTITION= LAYOUT_DEF=$(CASES)/gray.def)

# The grade's partition and its own limit. The case also fails unless the
# report judged the skew by that limit, so that grade 1's limit cannot stand in.
GRADE2_CHAN_TREE = build/mogote_chan_grade2/8_cts.def

case-gray-grade2:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) delay --source $(GRADE2_CHAN_TREE) --out $(CASES)/gray-grade2.def \
	  --component 'u_fifo.u_wr_ptr_sync.g_bit[2].u_sync.meta$$_DFF_P_' --pin D --count 30
	$(call expect_fail,gray-grade2,check-gray LEVEL=mogote_chan_grade2 PARTITION= LAYOUT_DEF=$(CASES)/gray-grade2.def)
	@grep -Eq '^gray_skew_ps_(wr|rd)_ptr_(SS|TT|FF) .* limit < 442 ' $(CASES)/gray-grade2/check_gray.txt || \
	  { echo "case gray-grade2: the skew was not judged by the grade's limit of 442 ps  FAIL"; exit 1; }

case-geometry:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) move --source $(TOP_PLACED) --out $(CASES)/channel.def --component u_chan1 --dy -5
	$(call expect_fail,geometry,check-geometry LEVEL=mogote_tag_v1_5 LAYOUT_DEF=$(CASES)/channel.def)

case-flat:
	$(call expect_fail,flat,check-flat LEVEL=mogote_tag_v1_5 LAYOUT_DEF=$(TOP_PLACED) LAYOUT_V=build/mogote_tag_v1_5/7_dpl.v)

case-scan:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) swap_scan --source $(CHAN_NET) --out $(CASES)/swapped.v
	$(call expect_fail,scan,check-scan LEVEL=mogote_chan PARTITION= LAYOUT_V=$(CASES)/swapped.v)

case-scan-enable:
	$(call expect_fail,scan-enable,check-scan LEVEL=mogote_chan PARTITION= SCAN_PLUSARGS=+drop_scan_en=100)

case-scan-xoff:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) bypass_xoff --source $(TOP_NET) --out $(CASES)/xoff.v
	$(call expect_fail,scan-xoff,check-scan LEVEL=mogote_tag_v1_5 LAYOUT_V=$(CASES)/xoff.v)

case-xcheck:
	$(call expect_fail,xcheck,check-xcheck LEVEL=mogote_tag_v1_5 XCHECK_PLUSARGS=+skip_reset)

# One register more on pcs_xoff measures 4 link clocks, still within the limit, so the case adds two
case-xoff-latency:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) register_rtl --source $(V15_SOURCE)/rtl --out $(CASES)/xoff-latency-rtl --file chan_frame_fifo.sv \
	  --signal pcs_xoff --clock lnk_clk --count 2
	$(call expect_fail,xoff-latency,check-latency LEVEL=mogote_tag_v1_5 LATENCY_RTL=$(CASES)/xoff-latency-rtl)

case-trigger-freeze:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) register_rtl --source $(V15_SOURCE)/rtl --out $(CASES)/trigger-freeze-rtl --file tag_trigger.sv \
	  --signal fire --clock clk --count 1
	$(call expect_fail,trigger-freeze,check-latency LEVEL=mogote_tag_v1_5 LATENCY_RTL=$(CASES)/trigger-freeze-rtl)

# The backlog register's core-run gate removed, so that a flush reports the stale occupancy
case-flush:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) edit_rtl --source $(V15_SOURCE)/rtl --out $(CASES)/flush-rtl --file chan_frame_fifo.sv \
	  --find 'if (!core_rst_n || !core_run) begin' --replace 'if (!core_rst_n) begin'
	$(call expect_fail,flush,check-flush LEVEL=mogote_tag_v1_5 FLUSH_RTL=$(CASES)/flush-rtl)

# The core side's run flag set, not cleared, during a core reset, so that sts_locked pulses as it ends
case-flush-lock:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) edit_rtl --source $(V15_SOURCE)/rtl --out $(CASES)/flush-lock-rtl --file chan_fifo_reset.sv \
	  --line 93 --find "core_run <= 1'b0;" --replace "core_run <= 1'b1;"
	$(call expect_fail,flush-lock,check-flush LEVEL=mogote_tag_v1_5 FLUSH_RTL=$(CASES)/flush-lock-rtl)

case-handoff:
	@mkdir -p $(CASES)
	@$(MAKE_CASE) stale_view --source $(HANDOFF_ROOT)/mogote_tag_v1_5 --out $(CASES)/handoff_views/mogote_tag_v1_5 \
	  --file mogote_tag_FF.lib --replacement mogote_tag_SS.lib
	$(call expect_fail,handoff,check-handoff LEVEL=mogote_tag_v1_5 HANDOFF=$(CASES)/handoff_views/mogote_tag_v1_5)

# The top's cases edit release 1.5's copy
case-xoff-latency case-trigger-freeze case-flush case-flush-lock: v1_5-source

check-cases: case-hold case-slvt case-clocks case-gray case-gray-grade2 case-geometry case-flat case-scan \
             case-scan-enable case-scan-xoff case-xcheck case-xoff-latency case-trigger-freeze case-flush \
             case-flush-lock case-handoff

.PHONY: check-cases case-hold case-slvt case-clocks case-gray case-gray-grade2 case-geometry case-flat case-scan \
        case-scan-enable case-scan-xoff case-xcheck case-xoff-latency case-trigger-freeze case-flush \
        case-flush-lock case-handoff
