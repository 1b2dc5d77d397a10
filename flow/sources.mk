# SOURCES OF RECORD
# Release 1.2 added STATUS bit 3 as patches in eco/ to the frozen model, RTL and bench.
# The folders stay as release 1.1 has them, and every build of the top, the model and the
# bench reads a copy with the patches applied.
ECO_SOURCES := build/eco
ECO_PATCHES := $(wildcard eco/core_live_model.patch eco/core_live_rtl.patch eco/core_live_bench.patch)
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))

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
