# HAND-OFF
HANDOFF_BUILD ?= build/handoff
PART_HANDOFF = $(HANDOFF_BUILD)/rpe_part
TOP_HANDOFF = $(HANDOFF_BUILD)/rpe_top
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
HANDOFF_CORNERS := SS TT FF

PART_HANDOFF_FILES = $(addprefix $(PART_HANDOFF)/rpe_part,.gds .def .v _logical.v .func.sdc .shift.sdc \
	$(addsuffix .spef,$(addprefix _,$(HANDOFF_CORNERS))) .lef $(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))))
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/rpe_top,.gds .def .v _logical.v .func.sdc .shift.sdc \
	$(addsuffix .spef,$(addprefix _,$(HANDOFF_CORNERS))))

.PHONY: handoff-part handoff-top release-manifest
handoff: $(HANDOFF_BUILD)/manifest.txt
handoff-part: $(PART_HANDOFF_FILES)
handoff-top: $(TOP_HANDOFF_FILES)
release-manifest: doc/release_manifest.txt

$(PART_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_LOGS):
	mkdir -p $@

# NETLISTS AND CONSTRAINTS
# $(call handoff_netlists,SOURCE,TARGET,LOG) writes TARGET.v with every cell of SOURCE.odb
# and TARGET_logical.v without the physical-only cells.
handoff_netlists = NETLIST_ODB=$(1).odb NETLIST_OUT=$(2).v LOGICAL_NETLIST_OUT=$(2)_logical.v \
	$(PNR_EXE) -exit -no_splash flow/scripts/handoff_netlists.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# $(call handoff_sdc,FLOW,SOURCE,SDC,TARGET,LOG) writes the constraints of one mode as they
# stand on the routed design, with the mean clock arrivals resolved, so that the file needs
# nothing beside it. The final stage's SDC is not taken, because its reference pins were
# chosen before the clock tree was built.
handoff_sdc = $(call $(1),run RUN_SCRIPT=$(abspath flow/scripts/handoff_sdc.tcl) \
	RUN_LOG_NAME_STEM=handoff_$(basename $(notdir $(4))) HANDOFF_SOURCE=$(abspath $(2)) \
	HANDOFF_SDC=$(abspath $(3)) HANDOFF_OUT=$(abspath $(4))) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# PARASITICS
# The platform's extraction rules hold a single RC model, so no corner can be extracted
# apart from another. The final stage extracts that model once and without cut resistance,
# as the technology LEF gives none. Sign-off extracts the same model with the cut
# resistances set and keeps one SPEF for each corner (the three are the same), on which it
# judges timing, so the hand-off takes those. Both levels are signed off again unless every
# input that the last runs recorded still has its checksum, in one call because the top's
# sign-off runs the partition's first.
PART_PARASITICS ?= build/signoff/rpe_part/parasitics
TOP_PARASITICS ?= build/signoff/rpe_top/parasitics
SIGNOFF_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),$(PART_PARASITICS)/$(corner).spef \
	$(TOP_PARASITICS)/$(corner).spef)

$(SIGNOFF_PARASITICS) &: $(PART_FINAL)/rpe_part.gds $(TOP_FINAL)/rpe_top.gds FORCE
	python3 flow/scripts/signoff_inputs.py $(PART_PARASITICS)/../report.json \
		$(TOP_PARASITICS)/../report.json || $(MAKE) --no-print-directory signoff-top

# PARTITION
$(PART_HANDOFF)/rpe_part.gds $(PART_HANDOFF)/rpe_part.def: $(PART_FINAL)/rpe_part.gds | $(PART_HANDOFF)
	cp $(PART_FINAL)/$(notdir $@) $@

$(PART_HANDOFF)/rpe_part.v $(PART_HANDOFF)/rpe_part_logical.v &: $(PART_FINAL)/rpe_part.gds \
		flow/scripts/handoff_netlists.tcl | $(PART_HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_netlists,$(PART_FINAL)/rpe_part,$(PART_HANDOFF)/rpe_part,$(HANDOFF_LOGS)/rpe_part_netlists.log)

$(PART_HANDOFF)/rpe_part.%.sdc: constraints/rpe_part.%.sdc $(PART_FINAL)/rpe_part.gds \
		flow/scripts/handoff_sdc.tcl | $(PART_HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_sdc,part_flow,$(PART_FINAL)/rpe_part,$<,$@,$(HANDOFF_LOGS)/rpe_part.$*.sdc.log)

$(PART_HANDOFF)/rpe_part_%.spef: $(PART_PARASITICS)/%.spef | $(PART_HANDOFF)
	cp $< $@

$(PART_HANDOFF)/rpe_part.lef: $(PART_VIEWS)/rpe_part.lef | $(PART_HANDOFF)
	cp $< $@

$(PART_HANDOFF)/rpe_part_%.lib: $(PART_VIEWS)/rpe_part_%.lib | $(PART_HANDOFF)
	cp $< $@

# TOP
$(TOP_HANDOFF)/rpe_top.gds $(TOP_HANDOFF)/rpe_top.def: $(TOP_FINAL)/rpe_top.gds | $(TOP_HANDOFF)
	cp $(TOP_FINAL)/$(notdir $@) $@

$(TOP_HANDOFF)/rpe_top.v $(TOP_HANDOFF)/rpe_top_logical.v &: $(TOP_FINAL)/rpe_top.gds \
		flow/scripts/handoff_netlists.tcl | $(TOP_HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_netlists,$(TOP_FINAL)/rpe_top,$(TOP_HANDOFF)/rpe_top,$(HANDOFF_LOGS)/rpe_top_netlists.log)

$(TOP_HANDOFF)/rpe_top.%.sdc: constraints/rpe_top.%.sdc $(TOP_FINAL)/rpe_top.gds \
		flow/scripts/handoff_sdc.tcl | $(TOP_HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_sdc,top_flow,$(TOP_FINAL)/rpe_top,$<,$@,$(HANDOFF_LOGS)/rpe_top.$*.sdc.log)

$(TOP_HANDOFF)/rpe_top_%.spef: $(TOP_PARASITICS)/%.spef | $(TOP_HANDOFF)
	cp $< $@

# MANIFEST
# The manifest is written on every call, because a commit or a change in the work tree
# alters it without touching any of the files.
$(HANDOFF_BUILD)/manifest.txt: $(PART_HANDOFF_FILES) $(TOP_HANDOFF_FILES) flow/scripts/handoff_manifest.py FORCE
	python3 flow/scripts/handoff_manifest.py $(HANDOFF_BUILD) $(PART_HANDOFF_FILES) $(TOP_HANDOFF_FILES) > $@

doc/release_manifest.txt: $(HANDOFF_BUILD)/manifest.txt
	cp $< $@
