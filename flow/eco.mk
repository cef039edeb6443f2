# ==========================================================================
# eco.mk : release 1.1 change on the routed top
# ==========================================================================

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# The patches apply to a copy, so that rtl/ and tb/ keep building release
# 1.0. The copy is redone when the content of a patch or a source changes.
$(ECO_BUILD)/src.sum: $(ECO_PATCHES) $(ECO_SOURCES) eco-always
	@mkdir -p $(ECO_BUILD)
	@md5sum $(ECO_PATCHES) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	printf "%s\n" $(ECO_PATCHES) > $@

.PHONY: eco-src eco-always
eco-src: $(ECO_SRC)/applied
eco-always:
