# Sources of speed grade 2
#
# The grade is release 1.5 at faster clocks. Its copy under GRADE2_SOURCE is
# release 1.5's (rtl/ and tb/ with eco/, v1_3/, v1_4/ and v1_5/ applied), with the grade's whole
# modules of grade2/rtl laid over it and grade2/tb.patch applied to the
# bench. Its design descriptions give the grade's periods. The copy is made
# again only when the content of an input changes.
GRADE2_SOURCE ?= build/grade2/src
GRADE2_INPUTS  = $(V15_INPUTS) designs/mogote_chan.json $(sort $(wildcard grade2/rtl/*.sv)) \
                 grade2/tb.patch grade2/design.py

grade2-source: v1_5-source
	@mkdir -p $(GRADE2_SOURCE)
	@sha256sum $(GRADE2_INPUTS) | sha256sum > $(GRADE2_SOURCE).sum.new
	@if cmp -s $(GRADE2_SOURCE).sum.new $(GRADE2_SOURCE).sum && [ -f $(GRADE2_SOURCE)/design.json ]; then \
	  rm $(GRADE2_SOURCE).sum.new; \
	else \
	  rm -rf $(GRADE2_SOURCE) && mkdir -p $(GRADE2_SOURCE) && cp -r $(V15_SOURCE)/rtl $(V15_SOURCE)/tb $(GRADE2_SOURCE)/ && \
	  for module in $(wildcard grade2/rtl/*.sv); do cp $$module $(GRADE2_SOURCE)/rtl/; done && \
	  patch -s -p1 -d $(GRADE2_SOURCE) < grade2/tb.patch && \
	  $(PYTHON) grade2/design.py --source $(GRADE2_SOURCE) --base $(V15_SOURCE) --partition designs/mogote_chan.json && \
	  mv $(GRADE2_SOURCE).sum.new $(GRADE2_SOURCE).sum && echo "grade2-source: $(GRADE2_SOURCE) made"; \
	fi

# Each module of the grade against release 1.5's, for a reader of the change
grade2-diff: grade2-source
	@for module in $(wildcard grade2/rtl/*.sv); do \
	  diff -u $(V15_SOURCE)/rtl/$$(basename $$module) $$module || true; done

.PHONY: grade2-source grade2-diff

# Unit benches of the grade's three changed units
#
# Each bench runs the grade's modules from GRADE2_UNIT_RTL laid over grade
# 1's RTL, with grade 1's own modules of the unit renamed beside them,
# in a folder of its own under GRADE2_TEST_WORK, which has no default. The ring
# runs in lockstep with grade 1, the drain against a random host and, with
# a host that never holds wready under wvalid, in lockstep too, and the merge
# compares the records that both sides write. Each prints one PASS or FAIL line.
GRADE2_UNIT_RTL     ?= grade2/rtl
GRADE2_TEST_THREADS ?= 4
GRADE2_TEST_TIMEOUT ?= 100
GRADE2_MERGE_DELAY  ?= 1
GRADE2_BENCH         = $(PYTHON) tests/grade2/unit_bench.py
GRADE2_MODELS        = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
grade2_work          = $(or $(GRADE2_TEST_WORK),$(error GRADE2_TEST_WORK names no work folder for the grade's unit benches))

GRADE2_PLAN_ring  = --seeds "1 2 3 4" --cycles 2500000
GRADE2_PLAN_drain = --seeds "1 2 3 4 5 6" --cycles 1000000 --polite 2
GRADE2_PLAN_merge = --seeds "1 2 3 4" --cycles 300000 --late 1
GRADE2_JUDGE_merge = --expect-delay $(GRADE2_MERGE_DELAY)

grade2-test-ring grade2-test-drain grade2-test-merge: THREADS = $(GRADE2_TEST_THREADS)

# One bench: the unit, then the folder of the grade's modules
define grade2_bench
	@rm -rf $(grade2_work)/$(1) && mkdir -p $(grade2_work)/$(1)
	-@$(GRADE2_BENCH) prepare --unit $(1) --base $(V15_SOURCE)/rtl --grade $(2) --models $(GRADE2_MODELS) \
	  --work $(grade2_work)/$(1) $(GRADE2_PLAN_$(1)) > $(grade2_work)/$(1)/prepare.log 2>&1
	-@if [ -f $(grade2_work)/$(1)/runs.txt ]; then while read -r name plusargs; do \
	  status=0; timeout $(GRADE2_TEST_TIMEOUT) $(RUN_SIM) -f $(grade2_work)/$(1)/files.f $$plusargs < /dev/null \
	    > $(grade2_work)/$(1)/$$name.log 2>&1 || status=$$?; echo $$status > $(grade2_work)/$(1)/$$name.rc; \
	  done < $(grade2_work)/$(1)/runs.txt; fi
	@$(GRADE2_BENCH) judge --unit $(1) --work $(grade2_work)/$(1) $(GRADE2_JUDGE_$(1))
endef

grade2-test-ring: v1_5-source
	$(call grade2_bench,ring,$(GRADE2_UNIT_RTL))

grade2-test-drain: v1_5-source
	$(call grade2_bench,drain,$(GRADE2_UNIT_RTL))

grade2-test-merge: v1_5-source
	$(call grade2_bench,merge,$(GRADE2_UNIT_RTL))

grade2-tests:
	@status=0; for unit in ring drain merge; do \
	  $(MAKE) -s --no-print-directory grade2-test-$$unit GRADE2_TEST_WORK=$(grade2_work) || status=1; done; \
	  exit $$status

# Grade 1 against itself, which every bench must pass, the merge with no delay
grade2-tests-release:
	@status=0; for unit in ring drain merge; do \
	  $(MAKE) -s --no-print-directory grade2-test-$$unit GRADE2_UNIT_RTL=$(V15_SOURCE)/rtl GRADE2_MERGE_DELAY=0 \
	    GRADE2_TEST_WORK=$(grade2_work)/release || status=1; done; \
	  exit $$status

# Each bench on a copy of the grade's module with one fault, which it must fail.
# A case passes only when the bench ran and failed a check of the kind that the
# fault breaks, so that a failure of the unchanged module cannot stand in for it.
GRADE2_CASES = $(grade2_work)/cases

# Case, unit, then the pattern of the failure lines that the fault must cause,
# and a second pattern that must also be matched where a case gives one
define grade2_expect_fail
	@mkdir -p $(GRADE2_CASES)/$(1)
	@report=$(GRADE2_CASES)/$(1)/$(2)/report.txt; \
	if $(MAKE) -s --no-print-directory grade2-test-$(2) GRADE2_UNIT_RTL=$(GRADE2_CASES)/$(1)-rtl \
	    GRADE2_TEST_WORK=$(GRADE2_CASES)/$(1) > $(GRADE2_CASES)/$(1).log 2>&1; then \
	  echo "case $(1): the bench passed the faulty module  FAIL"; exit 1; \
	elif grep -Eq '^failure .*(exit [0-9]|timed out|did not finish|no run|no plan|holds no|does not exist|no events)' \
	    $$report 2> /dev/null || [ ! -f $$report ]; then \
	  echo "case $(1): the bench could not run the faulty module, see $(GRADE2_CASES)/$(1).log  FAIL"; exit 1; \
	elif ! grep -Eq '^failure .*($(3))' $$report || { [ -n '$(4)' ] && ! grep -Eq '^failure .*($(4))' $$report; }; then \
	  echo "case $(1): the bench failed, but not by the checks that the fault breaks  FAIL"; exit 1; \
	else \
	  echo "case $(1): $$(grep -E '^failure .*($(3))' $$report | head -1)"; \
	  if [ -n '$(4)' ]; then echo "case $(1): $$(grep -E '^failure .*($(4))' $$report | head -1)"; fi; \
	  echo "case $(1): $$(grep '^grade2-test-' $(GRADE2_CASES)/$(1).log | tail -1)"; \
	fi
endef

# The full flag one row late in a cycle with no row and no read
grade2-case-ring:
	@mkdir -p $(GRADE2_CASES)
	@$(MAKE_CASE) edit_rtl --source $(GRADE2_UNIT_RTL) --out $(GRADE2_CASES)/ring-rtl --file tag_ring.sv \
	  --find "(held >= 10'd509)" --replace "(held >= 10'd510)"
	$(call grade2_expect_fail,ring,ring,cycles differ from grade 1)

# The read pointer moved by wready alone, so that a beat is taken without wvalid.
# Both the random host's checks and the lockstep runs must see it.
grade2-case-drain:
	@mkdir -p $(GRADE2_CASES)
	@$(MAKE_CASE) edit_rtl --source $(GRADE2_UNIT_RTL) --out $(GRADE2_CASES)/drain-rtl --file tag_drain.sv \
	  --find '(entry_read ^ (ready[0] && m_axi_wvalid))' --replace '(entry_read ^ ready[0])'
	$(call grade2_expect_fail,drain,drain,check errors,cycles differ from grade 1)

# The pick made without the stall for a head written at the last edge
grade2-case-merge:
	@mkdir -p $(GRADE2_CASES)
	@$(MAKE_CASE) edit_rtl --source $(GRADE2_UNIT_RTL) --out $(GRADE2_CASES)/merge-rtl --file tag_merge.sv \
	  --find '& ~(|(waited & head_new))' --replace "& 1'b1"
	$(call grade2_expect_fail,merge,merge,ORDER_FAULT|out of .* order|popped|queue held|discarded at cycle|merged delta|never reached a row|differ from any record|unknown values|by one side only)

# The stall taken for any entry written at the last edge, not only for a head,
# which keeps the order and moves the merge cycles
grade2-case-merge-delay:
	@mkdir -p $(GRADE2_CASES)
	@$(MAKE_CASE) edit_rtl --source $(GRADE2_UNIT_RTL) --out $(GRADE2_CASES)/merge-delay-rtl --file tag_merge.sv \
	  --find 'head_new[c] = entry_new[c][read_slot[c]];' --replace 'head_new[c] = |entry_new[c];'
	$(call grade2_expect_fail,merge-delay,merge,at another delay than)

# The two mutants of the grade's lines that survived sign-off's draw on its
# bench, which the unit benches must kill: the ring's arrival case of the
# full flag taken for every other case, and channel 3's second entry judged
# as never behind when the borrow is taken
grade2-case-mutant-full:
	@mkdir -p $(GRADE2_CASES)
	@$(MAKE_CASE) edit_rtl --source $(GRADE2_UNIT_RTL) --out $(GRADE2_CASES)/mutant-full-rtl --file tag_ring.sv \
	  --find '2'"'"'b10:   full_after = full_after_arrival;' \
	  --replace '2'"'"'b10:   full_after = full_if_unchanged; 2'"'"'b01, 2'"'"'b00, 2'"'"'b11: full_after = full_after_arrival;'
	$(call grade2_expect_fail,mutant-full,ring,cycles differ from grade 1)

grade2-case-mutant-verdict:
	@mkdir -p $(GRADE2_CASES)
	@$(MAKE_CASE) edit_rtl --source $(GRADE2_UNIT_RTL) --out $(GRADE2_CASES)/mutant-verdict-rtl --file tag_merge.sv \
	  --find '~slot_key[c][s] | behind_with_borrow;' \
	  --replace '~slot_key[c][s] | (behind_with_borrow && !(c == 3 && s == 1));'
	$(call grade2_expect_fail,mutant-verdict,merge,not discarded at the join,ORDER_FAULT|out of .* order)

# The same mutant on every other channel and entry, and on the verdict without
# the borrow: verdict-BORROW-CHANNEL-ENTRY, with BORROW "with" or "without"
GRADE2_VERDICT_CASES = $(filter-out verdict-with-3-1,$(foreach borrow,with without,$(foreach channel,0 1 2 3,\
                         $(foreach entry,0 1,verdict-$(borrow)-$(channel)-$(entry)))))
grade2_verdict_part  = $(word $(1),$(subst -, ,$*))

grade2-case-verdict-%:
	@mkdir -p $(GRADE2_CASES)
	@$(MAKE_CASE) edit_rtl --source $(GRADE2_UNIT_RTL) --out $(GRADE2_CASES)/verdict-$*-rtl --file tag_merge.sv \
	  --find '~slot_key[c][s] | behind_$(call grade2_verdict_part,1)_borrow;' \
	  --replace '~slot_key[c][s] | (behind_$(call grade2_verdict_part,1)_borrow && !(c == $(call grade2_verdict_part,2) && s == $(call grade2_verdict_part,3)));'
	$(call grade2_expect_fail,verdict-$*,merge,not discarded at the join,ORDER_FAULT|out of .* order)

grade2-test-cases:
	@status=0; for case in ring drain merge merge-delay mutant-full mutant-verdict $(GRADE2_VERDICT_CASES); do \
	  $(MAKE) -s --no-print-directory grade2-case-$$case GRADE2_TEST_WORK=$(grade2_work) || status=1; done; \
	  exit $$status

.PHONY: grade2-test-ring grade2-test-drain grade2-test-merge grade2-tests grade2-tests-release \
        grade2-case-ring grade2-case-drain grade2-case-merge grade2-case-merge-delay \
        grade2-case-mutant-full grade2-case-mutant-verdict grade2-test-cases
