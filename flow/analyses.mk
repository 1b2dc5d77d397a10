# ANALYSES
# Clock insertion, spine crossings, the scatter's read-modify-write loop, cell counts and
# static IR drop of the routed design. The target reads the builds and sign-off folders as
# they stand and rebuilds nothing, because a rebuilt layout would no longer match the
# sign-off's parasitics, which the analyses refuse.
ANALYSES_OUT ?= build/analyses
ANALYSES_TOP_FINAL ?= $(TOP_FINAL)
ANALYSES_PART_FINAL ?= $(PART_BUILD)/final
ANALYSES_TOP_FLOORPLAN ?= $(TOP_BUILD)/floorplan.odb
ANALYSES_PART_FLOORPLAN ?= $(PART_BUILD)/floorplan.odb
ANALYSES_PART_LEF ?= $(TOP_PART_LEF)
ANALYSES_TOP_SIGNOFF ?= build/signoff/rpe_top
ANALYSES_PART_SIGNOFF ?= build/signoff/rpe_part
ANALYSES_JOBS ?= 3

.PHONY: analyses
analyses:
	python3 flow/analyses/analyses.py --out $(ANALYSES_OUT) --jobs $(ANALYSES_JOBS) --layout-tool $(PNR_EXE) \
		--top-final $(ANALYSES_TOP_FINAL) --part-final $(ANALYSES_PART_FINAL) \
		--top-floorplan $(ANALYSES_TOP_FLOORPLAN) --part-floorplan $(ANALYSES_PART_FLOORPLAN) \
		--part-lef $(ANALYSES_PART_LEF) --top-signoff $(ANALYSES_TOP_SIGNOFF) \
		--part-signoff $(ANALYSES_PART_SIGNOFF)
