# Patched copies of the RTL and the bench
#
# The copy under ECO_SOURCE holds rtl/, tb/ and design.json with every patch
# of eco/ applied, and design.json names the copy's files. It is made again
# only when the content of a source or a patch changes.
ECO_SOURCE  ?= build/eco/src
ECO_PATCHES  = eco/rtl.patch eco/tb.patch
ECO_INPUTS   = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv)) design.json $(ECO_PATCHES)

eco-source: FORCE
	@mkdir -p $(ECO_SOURCE)
	@sha256sum $(ECO_INPUTS) | sha256sum > $(ECO_SOURCE).sum.new
	@if cmp -s $(ECO_SOURCE).sum.new $(ECO_SOURCE).sum && [ -f $(ECO_SOURCE)/design.json ]; then \
	  rm $(ECO_SOURCE).sum.new; \
	else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb design.json $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do [ ! -s $$patch ] || patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  sed -i -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' -e 's|"tb"|"$(ECO_SOURCE)/tb"|' \
	    $(ECO_SOURCE)/design.json && \
	  mv $(ECO_SOURCE).sum.new $(ECO_SOURCE).sum && echo "eco-source: $(ECO_SOURCE) made from the patches"; \
	fi

.PHONY: eco-source

# The ECO level: the patch between the netlists, then the patch on the 1.0
# level's final database. The 1.0 level is made by its own flow first, which
# leaves it alone when its stamps hold.
ifneq ($(ECO_OF),)
ECO_BASE_NETLIST = build/$(ECO_OF)/1_synth.v
ECO_WORK         = $(BUILD)/patch
ECO_PATCH        = $(ECO_WORK)/patch.tcl
export ECO_BASE_NETLIST ECO_WORK ECO_PATCH ECO_START ECO_HOOKS

eco-base: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(ECO_OF) final

$(STAMPS)/patch: $(BUILD)/1_synth.v eco-base FORCE
	$(call stamp,$(BUILD)/1_synth.v $(ECO_BASE_NETLIST) flow/eco_derive.tcl flow/eco_patch.py $(COMMON_TCL) $(ECO_HOOKS) \
	  $(MACRO_LIBS) $(MACRO_LEFS),DESIGN PNR_VERSION)

ECO_DERIVE = $(RUN_PNR) flow/eco_derive.tcl && $(PYTHON) flow/eco_patch.py --before $(ECO_WORK)/before.v \
  --after $(ECO_WORK)/after.v --tcl $(ECO_PATCH) --summary $(REPORTS)/eco_patch.txt

$(ECO_PATCH): $(STAMPS)/patch
	$(call run_stage,11_patch,$(SHELL) -c '$(ECO_DERIVE)')

$(STAMPS)/eco: $(ECO_PATCH) eco-base FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_START) $(SDC_FUNC) flow/eco_apply.tcl $(CORNERS_TCL) $(MACRO_LIBS),\
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER DRT_END_ITER DRT_SEED DONT_USE THREADS PNR_VERSION)

$(BUILD)/12_eco.odb: $(STAMPS)/eco
	$(call run_stage,12_eco,$(RUN_PNR) flow/eco_apply.tcl)

patch: $(ECO_PATCH)
.PHONY: eco-base patch
endif
