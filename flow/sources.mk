# SOURCES OF RECORD
# Release 1.2 added STATUS bit 3 as patches in eco/ to the frozen model, RTL and bench.
# The folders stay as release 1.1 has them, and every build of the top, the model and the
# bench reads a copy with the patches applied.
ECO_SOURCES := build/eco
ECO_PATCHES := $(wildcard eco/core_live_model.patch eco/core_live_rtl.patch eco/core_live_bench.patch)
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES):
	mkdir -p $@

$(eval $(call content_hash,$(ECO_SOURCES)/sources.hash,$(ECO_COPIED) $(ECO_PATCHES),))

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/sources.hash
	rm -rf $(addprefix $(ECO_SOURCES)/,rtl tb model tests)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	cp -r tests/cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

$(ECO_SOURCES)/rtl/%.sv: $(ECO_SOURCES)/patched
	@test -f $@

# RELEASE 1.4 SOURCES
# Release 1.4 fixes the snapshot handshake across a core reset in metal, on release 1.3's
# routed top. Its changes to the model, the RTL and the bench are further patches, applied
# after release 1.2's to another copy. The top is still laid out from the copy above, and
# the copy below serves the reference netlist, the bench and the equivalence checks.
FIX_SOURCES := build/fix
FIX_PATCHES ?= $(ECO_PATCHES) eco/snapshot_model.patch eco/snapshot_rtl.patch eco/snapshot_bench.patch

.PHONY: fix-sources
fix-sources: $(FIX_SOURCES)/patched

$(FIX_SOURCES):
	mkdir -p $@

$(eval $(call content_hash,$(FIX_SOURCES)/sources.hash,$(ECO_COPIED) $(FIX_PATCHES),))

$(FIX_SOURCES)/patched: $(FIX_SOURCES)/sources.hash
	rm -rf $(addprefix $(FIX_SOURCES)/,rtl tb model tests)
	mkdir -p $(FIX_SOURCES)/tests
	cp -r rtl tb model $(FIX_SOURCES)/
	cp -r tests/cases $(FIX_SOURCES)/tests/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SOURCES) < $$patch || exit 1; done
	touch $@

$(FIX_SOURCES)/rtl/%.sv: $(FIX_SOURCES)/patched
	@test -f $@
