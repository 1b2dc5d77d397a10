FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff
THREADS ?= 6

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# CONTENT HASHES
# $(call content_hash,HASH,FILES,SETTINGS) keeps in HASH the SHA-1 of the files' contents,
# the settings and the variables given on make's command line. HASH is rewritten only when
# that sum changes, so a stage that depends on it is redone when its inputs change in
# content, whatever their dates. The thread count is left out, as no result depends on it.
define content_hash
$(1): $(2) FORCE | $(patsubst %/,%,$(dir $(1)))
	@printf '%s\n' '$$(subst ','\'',$(strip $(3) $(filter-out THREADS=%,$(MAKEOVERRIDES))))' > $(1).settings
	@sha1sum $(1).settings $(2) | sha1sum | cut -c1-40 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# STAGE TIMES
stage_start = @date +%s > $(1).start
stage_end = @echo "$$(( $$(date +%s) - $$(cat $(1).start) )) s" > $(1).runtime; rm -f $(1).start

# LAYOUT FLOW
# $(call flow_steps,WORK,CONFIG,STEPS,VARIABLES) runs OpenROAD-flow-scripts steps without
# their own date checks, which the content hashes replace. The steps of one call follow each
# other, so they run serially whatever -j the outer make was given.
flow_steps = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(2)) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) $(4) $(3)

# PICTURES
# $(call picture,DEF,PNG,LEFS)
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS='$(3)' \
	openroad -exit -no_splash flow/scripts/picture.tcl > $(2).log 2>&1

# STAGE SUMMARIES
# $(call stage_summary,REPORT,STAGE) keeps the stage's report with its run time beside
# its database.
stage_summary = { cat $(1); echo "runtime              $$(cat $(2).runtime)"; } > $(2)_summary.txt
