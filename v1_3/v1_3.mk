# Sources of release 1.3
#
# Release 1.1's copy (rtl/ and tb/ with eco/ applied) with the patches of
# v1_3/ applied over it, under V13_SOURCE. design.json names the copy's
# files. The copy is made again only when the content of an input changes.
V13_SOURCE  ?= build/v1_3/src
V13_PATCHES  = v1_3/rtl.patch v1_3/tb.patch
V13_INPUTS   = $(ECO_INPUTS) $(V13_PATCHES)

v1_3-source: eco-source
	@mkdir -p $(V13_SOURCE)
	@sha256sum $(V13_INPUTS) | sha256sum > $(V13_SOURCE).sum.new
	@if cmp -s $(V13_SOURCE).sum.new $(V13_SOURCE).sum && [ -f $(V13_SOURCE)/design.json ]; then \
	  rm $(V13_SOURCE).sum.new; \
	else \
	  rm -rf $(V13_SOURCE) && mkdir -p $(V13_SOURCE) && \
	  cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $(V13_SOURCE)/ && \
	  sed -i 's|"$(ECO_SOURCE)/|"|' $(V13_SOURCE)/design.json && \
	  for patch in $(V13_PATCHES); do [ ! -s $$patch ] || patch -s -p1 -d $(V13_SOURCE) < $$patch || exit 1; done && \
	  sed -i -e 's|"rtl/|"$(V13_SOURCE)/rtl/|' -e 's|"tb/|"$(V13_SOURCE)/tb/|' -e 's|"tb"|"$(V13_SOURCE)/tb"|' \
	    $(V13_SOURCE)/design.json && \
	  mv $(V13_SOURCE).sum.new $(V13_SOURCE).sum && echo "v1_3-source: $(V13_SOURCE) made from the patches"; \
	fi

.PHONY: v1_3-source
