# Sources of speed grade 2
#
# The grade is release 1.1 at faster clocks. Its copy under GRADE2_SOURCE is
# release 1.1's (rtl/ and tb/ with eco/ applied), with the grade's whole
# modules of grade2/rtl laid over it and grade2/tb.patch applied to the
# bench. Its design descriptions give the grade's periods. The copy is made
# again only when the content of an input changes.
GRADE2_SOURCE ?= build/grade2/src
GRADE2_INPUTS  = $(ECO_INPUTS) designs/mogote_chan.json $(sort $(wildcard grade2/rtl/*.sv)) \
                 grade2/tb.patch grade2/design.py

grade2-source: eco-source
	@mkdir -p $(GRADE2_SOURCE)
	@sha256sum $(GRADE2_INPUTS) | sha256sum > $(GRADE2_SOURCE).sum.new
	@if cmp -s $(GRADE2_SOURCE).sum.new $(GRADE2_SOURCE).sum && [ -f $(GRADE2_SOURCE)/design.json ]; then \
	  rm $(GRADE2_SOURCE).sum.new; \
	else \
	  rm -rf $(GRADE2_SOURCE) && mkdir -p $(GRADE2_SOURCE) && cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(GRADE2_SOURCE)/ && \
	  for module in $(wildcard grade2/rtl/*.sv); do cp $$module $(GRADE2_SOURCE)/rtl/; done && \
	  patch -s -p1 -d $(GRADE2_SOURCE) < grade2/tb.patch && \
	  $(PYTHON) grade2/design.py --source $(GRADE2_SOURCE) --base $(ECO_SOURCE) --partition designs/mogote_chan.json && \
	  mv $(GRADE2_SOURCE).sum.new $(GRADE2_SOURCE).sum && echo "grade2-source: $(GRADE2_SOURCE) made"; \
	fi

# Each module of the grade against release 1.1's, for a reader of the change
grade2-diff: grade2-source
	@for module in $(wildcard grade2/rtl/*.sv); do \
	  diff -u $(ECO_SOURCE)/rtl/$$(basename $$module) $$module || true; done

.PHONY: grade2-source grade2-diff
