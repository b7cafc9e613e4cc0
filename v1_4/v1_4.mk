# Sources of release 1.4
#
# Release 1.3's copy with the patches of v1_4/ applied over it, under
# V14_SOURCE. design.json names the copy's files. The copy is made again only
# when the content of an input changes.
V14_SOURCE  ?= build/v1_4/src
V14_PATCHES  = v1_4/rtl.patch v1_4/tb.patch
V14_INPUTS   = $(V13_INPUTS) $(V14_PATCHES)

v1_4-source: v1_3-source
	@mkdir -p $(V14_SOURCE)
	@sha256sum $(V14_INPUTS) | sha256sum > $(V14_SOURCE).sum.new
	@if cmp -s $(V14_SOURCE).sum.new $(V14_SOURCE).sum && [ -f $(V14_SOURCE)/design.json ]; then \
	  rm $(V14_SOURCE).sum.new; \
	else \
	  rm -rf $(V14_SOURCE) && mkdir -p $(V14_SOURCE) && \
	  cp -r $(V13_SOURCE)/rtl $(V13_SOURCE)/tb $(V13_SOURCE)/design.json $(V14_SOURCE)/ && \
	  sed -i 's|"$(V13_SOURCE)/|"|' $(V14_SOURCE)/design.json && \
	  for patch in $(V14_PATCHES); do [ ! -s $$patch ] || patch -s -p1 -d $(V14_SOURCE) < $$patch || exit 1; done && \
	  sed -i -e 's|"rtl/|"$(V14_SOURCE)/rtl/|' -e 's|"tb/|"$(V14_SOURCE)/tb/|' -e 's|"tb"|"$(V14_SOURCE)/tb"|' \
	    $(V14_SOURCE)/design.json && \
	  mv $(V14_SOURCE).sum.new $(V14_SOURCE).sum && echo "v1_4-source: $(V14_SOURCE) made from the patches"; \
	fi

.PHONY: v1_4-source
