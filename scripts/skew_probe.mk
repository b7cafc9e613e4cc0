# Arrival skew at which line rate holds, measured on each release's RTL
#
# The workload run of each release's own bench, in a copy under
# SKEW_PROBE_WORK that takes a start skew and a mid-traffic pause for each
# link (tests/skew_probe/skew_probe.py). The figures expected are the
# probe's own at its fixed clock phases, from the start of traffic and in
# mid-traffic, whichever link lags. Each release prints its table and one PASS or FAIL line, and
# skew-probe fails where any release fails.
SKEW_PROBE_WORK   ?= build/skew_probe
SKEW_PROBE        = $(PYTHON) tests/skew_probe/skew_probe.py
SKEW_PROBE_LOW    ?= 20
SKEW_PROBE_HIGH   ?= 40
SKEW_PROBE_AFTER  ?= 50
SKEW_PROBE_TIMEOUT ?= 60
SKEW_PROBE_MODELS = ICGx1_ASAP7_75t_R.sv fakeram_256x128.sv

# Release, its design description, then the figures expected from the start of traffic and in mid-traffic
SKEW_PROBE_release_1_5 = $(V15_SOURCE)/design.json 28 28
SKEW_PROBE_grade2      = $(GRADE2_SOURCE)/design.json 27 30

define skew_probe
	@rm -rf $(SKEW_PROBE_WORK)/$(1) && mkdir -p $(SKEW_PROBE_WORK)/$(1)
	-@$(SKEW_PROBE) prepare --design $(word 1,$(SKEW_PROBE_$(1))) --work $(SKEW_PROBE_WORK)/$(1) \
	  --models $(SKEW_PROBE_MODELS) --low $(SKEW_PROBE_LOW) --high $(SKEW_PROBE_HIGH) \
	  --pause-after $(SKEW_PROBE_AFTER) > $(SKEW_PROBE_WORK)/$(1)/prepare.log 2>&1
	-@if [ -f $(SKEW_PROBE_WORK)/$(1)/runs.txt ]; then while read -r name plusargs; do \
	  status=0; timeout $(SKEW_PROBE_TIMEOUT) $(RUN_SIM) -f $(SKEW_PROBE_WORK)/$(1)/files.f $$plusargs < /dev/null \
	    > $(SKEW_PROBE_WORK)/$(1)/$$name.log 2>&1 || status=$$?; echo $$status > $(SKEW_PROBE_WORK)/$(1)/$$name.rc; \
	  done < $(SKEW_PROBE_WORK)/$(1)/runs.txt; fi
	@$(SKEW_PROBE) judge --work $(SKEW_PROBE_WORK)/$(1) --name $(1) --table $(SKEW_PROBE_WORK)/$(1).txt \
	  --expect-start $(word 2,$(SKEW_PROBE_$(1))) --expect-mid $(word 3,$(SKEW_PROBE_$(1)))
endef

skew-probe-release_1_5: v1_5-source
	$(call skew_probe,release_1_5)

skew-probe-grade2: grade2-source
	$(call skew_probe,grade2)

skew-probe:
	@status=0; for release in release_1_5 grade2; do \
	  $(MAKE) -s --no-print-directory skew-probe-$$release || status=1; done; \
	  exit $$status

# The judge on bad inputs, each of which it must fail: the runs of
# skew-probe-grade2 held to a figure one link cycle over the one measured,
# and a copy of those runs with one log cut short.
SKEW_PROBE_CASES = $(SKEW_PROBE_WORK)/cases

skew-probe-cases:
	@if [ ! -f $(SKEW_PROBE_WORK)/grade2.txt ]; then \
	  echo "skew-probe-cases: no runs of the grade in $(SKEW_PROBE_WORK), make skew-probe-grade2 first  FAIL"; exit 1; fi
	@rm -rf $(SKEW_PROBE_CASES) && mkdir -p $(SKEW_PROBE_CASES)
	@figure=$$(sed -n 's/^figure start \([0-9]*\) .*/\1/p' $(SKEW_PROBE_WORK)/grade2.txt); \
	  if $(SKEW_PROBE) judge --work $(SKEW_PROBE_WORK)/grade2 --name over --table $(SKEW_PROBE_CASES)/over.txt \
	      --expect-start $$((figure + 1)) --expect-mid 0 > /dev/null; then \
	    echo "case over: the judge passed a figure under the one expected  FAIL"; exit 1; \
	  else echo "case over: $$(grep '^error' $(SKEW_PROBE_CASES)/over.txt | head -1)"; fi
	@cp -r $(SKEW_PROBE_WORK)/grade2 $(SKEW_PROBE_CASES)/cut && \
	  head -c 200 $(SKEW_PROBE_WORK)/grade2/start_0_$(SKEW_PROBE_LOW).log > $(SKEW_PROBE_CASES)/cut/start_0_$(SKEW_PROBE_LOW).log; \
	  if $(SKEW_PROBE) judge --work $(SKEW_PROBE_CASES)/cut --name cut --table $(SKEW_PROBE_CASES)/cut.txt \
	      --expect-start 0 --expect-mid 0 > /dev/null; then \
	    echo "case cut: the judge passed a run whose log was cut short  FAIL"; exit 1; \
	  else echo "case cut: $$(grep '^error' $(SKEW_PROBE_CASES)/cut.txt | head -1)"; fi

.PHONY: skew-probe skew-probe-release_1_5 skew-probe-grade2 skew-probe-cases
