# Tools of the flow and the way each is called

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck

# Every run is pinned to one thread count, so that a rerun gives the same result
THREADS  ?= 6

# Synthesis
SYNTH_SCRIPT  = tools/synth.tcl
RUN_SYNTH     = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)

# Place and route, one Tcl stage a call. The stage scripts call the router's
# own commands through the procedures of PNR_HOOKS.
RUN_PNR     = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS   = tools/layout_hooks.tcl
ECO_HOOKS   = tools/eco_hooks.tcl
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null)

# Simulation. The simulator takes every core unless it is told otherwise.
RUN_SIM     = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
SIM_VERSION = $(shell $(SIM) --version 2>/dev/null)

# Equivalence
RUN_EQUIV     = $(EQUIV) --config
EQUIV_REF     = $(SYNTH) ref
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null)
