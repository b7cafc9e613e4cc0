# Sources of release 1.5
#
# Release 1.4's copy with the patches of v1_5/ applied over it, under
# V15_SOURCE. design.json names the copy's files. The copy is made again only
# when the content of an input changes.
V15_SOURCE  ?= build/v1_5/src
V15_PATCHES  = v1_5/rtl.patch v1_5/tb.patch
V15_INPUTS   = $(V14_INPUTS) $(V15_PATCHES)

v1_5-source: v1_4-source
	@mkdir -p $(V15_SOURCE)
	@sha256sum $(V15_INPUTS) | sha256sum > $(V15_SOURCE).sum.new
	@if cmp -s $(V15_SOURCE).sum.new $(V15_SOURCE).sum && [ -f $(V15_SOURCE)/design.json ]; then \
	  rm $(V15_SOURCE).sum.new; \
	else \
	  rm -rf $(V15_SOURCE) && mkdir -p $(V15_SOURCE) && \
	  cp -r $(V14_SOURCE)/rtl $(V14_SOURCE)/tb $(V14_SOURCE)/design.json $(V15_SOURCE)/ && \
	  sed -i 's|"$(V14_SOURCE)/|"|' $(V15_SOURCE)/design.json && \
	  for patch in $(V15_PATCHES); do [ ! -s $$patch ] || patch -s -p1 -d $(V15_SOURCE) < $$patch || exit 1; done && \
	  sed -i -e 's|"rtl/|"$(V15_SOURCE)/rtl/|' -e 's|"tb/|"$(V15_SOURCE)/tb/|' -e 's|"tb"|"$(V15_SOURCE)/tb"|' \
	    $(V15_SOURCE)/design.json && \
	  mv $(V15_SOURCE).sum.new $(V15_SOURCE).sum && echo "v1_5-source: $(V15_SOURCE) made from the patches"; \
	fi

.PHONY: v1_5-source
