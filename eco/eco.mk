# LATE CHANGE SOURCES
# The frozen rtl/, model/ and tb/ stay as signed off. The late change lives in eco/*.patch, applied in
# name order to a copy in build/eco/source, together with any other top folder that a patch touches.
# The copy is keyed on the contents of every file that goes into it and of every patch, not on dates.
ECO_SOURCE ?= build/eco/source
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPY := $(sort rtl model tb $(wildcard $(shell sed -n 's|^+++ b/\([^/]*\).*|\1|p' $(ECO_PATCHES) /dev/null)))
ECO_SOURCE_KEY := $(firstword $(shell { find $(ECO_COPY) -type f | LC_ALL=C sort | xargs sha256sum; \
  sha256sum $(ECO_PATCHES) eco/eco.mk; } | sha256sum))
ECO_SOURCE_STAMP = $(ECO_SOURCE)/.key.$(ECO_SOURCE_KEY)

# A patch must apply exactly: no fuzz, no offset, no reversed hunk. A failed copy is removed whole.
$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -R $(ECO_COPY) $(ECO_SOURCE)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  output=$$(patch -p1 -N --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SOURCE) -i $(CURDIR)/$$patch_file < /dev/null 2>&1); \
	  status=$$?; echo "$$output"; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q -E '^Hunk|Reversed|malformed|Only garbage'; then \
	    echo "eco-source: $$patch_file does not apply cleanly"; rm -rf $(ECO_SOURCE); exit 1; \
	  fi; \
	done
	touch $@

eco-source: $(ECO_SOURCE_STAMP)

# FUNCTION OF THE PATCHED SOURCES
eco-function: eco-source
	signoff run signoff/dsc_lane_eco.toml --only lock,design,bench --out build/eco/function_lane -j $(FLOW_THREADS)
	signoff run signoff/dsc_core_eco.toml --only lock,design,bench --out build/eco/function_core -j $(FLOW_THREADS)

.PHONY: eco-source eco-function
