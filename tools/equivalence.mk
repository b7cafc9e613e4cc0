# make equivalence: equivalence of the last netlist of the landing flow against the RTL
#
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. The netlist
# is written beside the database of its stage, which is what make follows.

EQUIV_DIR     = $(BUILD)/equivalence
EQUIV_NETLIST = $(BUILD)/7_dpl.v

equivalence: $(BUILD)/7_dpl.odb tools/equivalence_job.py
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(EQUIV_REF) --top $(DESIGN) $(addprefix --lib ,$(LIBS_SS) $(MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(BLACKBOXES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	@cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	@$(PYTHON) tools/equivalence_job.py --netlist $(EQUIV_NETLIST) --out $(EQUIV_DIR) \
	  --top $(DESIGN) --remove-port scan_out --clocks "$(CLOCKS)" --constant scan_en=0 \
	  --libs "$(LIBS_SS) $(MACRO_LIBS)" --threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings
	@cd $$(realpath $(EQUIV_DIR)) && $(RUN_EQUIV) job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; exit $$status

.PHONY: equivalence
