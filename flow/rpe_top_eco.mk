# ECO
# Release 1.4 is release 1.3's routed top with a metal-only patch on its spare cells. The
# RTL, flow and database of release 1.3 stay as they are, so make still builds them. The
# change stands in eco/ as patches, which flow/sources.mk applies to the copy under
# build/fix.
FIX_RTL := $(patsubst $(ECO_SOURCES)/%,$(FIX_SOURCES)/%,$(TOP_RTL))
ECO_BUILD ?= build/rpe_top_eco
ECO_FINAL = $(ECO_BUILD)/final
ECO_RESULTS = $(ECO_BUILD)/work/results/asap7/rpe_top/base
ECO_REPORTS = $(ECO_BUILD)/work/reports/asap7/rpe_top/base
ECO_LEFS := $(KIT_LEFS) $(TOP_PART_LEF)

.PHONY: eco-synth eco-patch eco-route eco-final
eco-synth: $(ECO_BUILD)/synth.v $(ECO_BUILD)/fanin.txt
eco-patch: $(ECO_BUILD)/patched.odb
eco-route: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_BUILD)/synth.v $(ECO_BUILD)/fanin.txt $(ECO_FINAL)/rpe_top.gds doc/images/rpe_top_eco.png

$(ECO_BUILD):
	mkdir -p $@

# REFERENCE NETLIST
# The fixed RTL is synthesized as the top is, and only serves as the reference of the
# equivalence proof. It never goes through placement.
$(eval $(call content_hash,$(ECO_BUILD)/synth.hash,$(FIX_SOURCES)/sources.hash $(TOP_SDC) tools/synth.tcl,\
	$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_CLOCK_GATE) $(TOP_SYNTH_KEEP) $(TOP_SYNTH_UNGATED)))

$(ECO_BUILD)/synth.v: export SYNTH_BLACKBOXES := rpe_part
$(ECO_BUILD)/synth.v: export SYNTH_KEEP := $(TOP_SYNTH_KEEP)
$(ECO_BUILD)/synth.v: export SYNTH_UNGATED := $(TOP_SYNTH_UNGATED)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash | $(FIX_SOURCES)/patched
	$(call stage_start,$(ECO_BUILD)/synth)
	$(call synthesize,rpe_top,$(FIX_RTL),$(TOP_SDC),$(ECO_BUILD),)
	$(call stage_end,$(ECO_BUILD)/synth)

# REFERENCE AS A NETLIST-ONLY LAYOUT
# A planted fault in the crossings of the fixed RTL needs no layout: the fault's build puts
# this unplaced DEF of the reference netlist where the patched top's DEF stands.
$(ECO_BUILD)/reference.def: $(ECO_BUILD)/synth.v flow/eco/reference_def.tcl
	ECO_LEFS='$(ECO_LEFS)' ECO_NETLIST=$< ECO_REFERENCE_DEF=$@.new $(PNR_EXE) -exit -no_splash \
		flow/eco/reference_def.tcl > $(ECO_BUILD)/reference.log 2>&1 || { tail -n 20 $(ECO_BUILD)/reference.log; exit 1; }
	mv $@.new $@

# The patch is derived from what the handshake's registers read in each netlist.
ECO_REGISTERS := u_cdc.snapshot_request u_cdc.snapshot_wait u_cdc.snapshot_sent u_cdc.clear_hold \
	u_cdc.snapshot_ack u_ahb.ahb_hrdata[1]

$(ECO_BUILD)/fanin.txt: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v flow/eco/fanin.py
	python3 flow/eco/fanin.py $(TOP_BUILD)/synth.v $(ECO_BUILD)/synth.v $(foreach register,$(ECO_REGISTERS),'$(register)') > $@
	cat $@

# PATCH
# The base must be release 1.3's routed top exactly, as its manifest gives it. The routed
# database is compared with that DEF through the DEF that it writes, whose only other
# line is the writer's comment.
$(eval $(call content_hash,$(ECO_BUILD)/patch.hash,$(TOP_BUILD)/final.hash eco/base.sha256 \
	flow/eco/snapshot.tcl,$(PNR_VERSION)))

$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/patch.hash | $(TOP_FINAL)/rpe_top.gds
	sha256sum --quiet -c eco/base.sha256
	rm -f $@
	ECO_BASE_ODB=$(TOP_FINAL)/rpe_top.odb ECO_BASE_DEF=$(ECO_BUILD)/base.def ECO_TOUCHED=$(ECO_BUILD)/touched.txt \
		ECO_EDITED_DEF=$(ECO_BUILD)/patched.def ECO_EDITED_NETLIST=$(ECO_BUILD)/patched.v ECO_EDITED_ODB=$@.new \
		$(PNR_EXE) -exit -no_splash flow/eco/snapshot.tcl > $(ECO_BUILD)/patch.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/patch.log; exit 1; }
	grep -v '^#' $(TOP_FINAL)/rpe_top.def > $(ECO_BUILD)/base_release.body
	grep -v '^#' $(ECO_BUILD)/base.def | cmp -s - $(ECO_BUILD)/base_release.body \
		|| { echo "ECO: the routed database is not release 1.3's routed DEF"; exit 1; }
	grep '^ECO' $(ECO_BUILD)/patch.log
	mv $@.new $@

# ROUTING
# Only the touched nets are routed, on M2 to M4, with every other net held as it is. Their
# wiring then goes into the patched database, and the DEF that it writes must equal the
# patched DEF with the routed nets put in by text.
ECO_ROUTE_VARIABLES := ECO_LAYERS=M2-M4 ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M4

$(eval $(call content_hash,$(ECO_BUILD)/route.hash,$(ECO_BUILD)/patch.hash flow/eco/route_touched.tcl \
	flow/eco/wires.py flow/eco/wires.tcl flow/eco/splice_def.py $(TOP_PART_LEF),$(PNR_VERSION) \
	$(ECO_ROUTE_VARIABLES)))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/route.hash | $(ECO_BUILD)/patched.odb
	$(call stage_start,$(ECO_BUILD)/route)
	rm -f $@
	$(ECO_ROUTE_VARIABLES) ECO_LEFS='$(ECO_LEFS)' ECO_EDITED_DEF=$(ECO_BUILD)/patched.def \
		ECO_TOUCHED=$(ECO_BUILD)/touched.txt ECO_DRC_REPORT=$(ECO_BUILD)/route_drc.rpt \
		ECO_ROUTED_DEF=$(ECO_BUILD)/routed.def $(PNR_EXE) -threads $(THREADS) -exit -no_splash \
		flow/eco/route_touched.tcl > $(ECO_BUILD)/route.log 2>&1 || { tail -n 20 $(ECO_BUILD)/route.log; exit 1; }
	test ! -s $(ECO_BUILD)/route_drc.rpt || { echo "ECO: routing left violations"; exit 1; }
	python3 flow/eco/wires.py $(ECO_BUILD)/routed.def $(ECO_BUILD)/touched.txt > $(ECO_BUILD)/wires.txt
	ECO_EDITED_ODB=$(ECO_BUILD)/patched.odb ECO_WIRES=$(ECO_BUILD)/wires.txt ECO_ODB=$@.new \
		ECO_DEF=$(ECO_BUILD)/eco.def $(PNR_EXE) -exit -no_splash flow/eco/wires.tcl > $(ECO_BUILD)/wires.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/wires.log; exit 1; }
	python3 flow/eco/splice_def.py $(ECO_BUILD)/patched.def $(ECO_BUILD)/routed.def \
		$(ECO_BUILD)/touched.txt $(ECO_BUILD)/expected.def
	cmp -s $(ECO_BUILD)/expected.def $(ECO_BUILD)/eco.def \
		|| { echo "ECO: the database's DEF differs from the patched DEF with the routed nets"; exit 1; }
	mv $@.new $@
	$(call stage_end,$(ECO_BUILD)/route)

# FINAL
# The flow's last steps run on the patched database as they ran on release 1.3's routed
# one: parasitics, reports, the netlist and the GDS with the partitions merged.
eco_flow = $(call flow_steps,$(ECO_BUILD)/work,$(TOP_CONFIG),$(1),$(TOP_FLOW_VARIABLES))

$(eval $(call content_hash,$(ECO_BUILD)/final.hash,$(ECO_BUILD)/route.hash $(TOP_CONFIG) \
	$(TOP_FINAL_HOOKS) $(TOP_PART_GDS) $(TOP_PART_DEF),$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(ECO_FINAL)/rpe_top.gds: $(ECO_BUILD)/final.hash | $(ECO_BUILD)/eco.odb
	$(call stage_start,$(ECO_BUILD)/final)
	rm -rf $(ECO_BUILD)/work
	mkdir -p $(ECO_FINAL) $(ECO_RESULTS)
	cp $(ECO_BUILD)/eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_FINAL)/rpe_top.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_FINAL)/rpe_top.sdc $(ECO_RESULTS)/5_route.sdc
	$(call eco_flow,do-6_final.sdc do-6_report do-gds ADDITIONAL_GDS=$(abspath $(TOP_PART_GDS)))
	for suffix in def v sdc spef odb; do \
		cp $(ECO_RESULTS)/6_final.$$suffix $(ECO_FINAL)/rpe_top.$$suffix || exit 1; done
	python3 flow/rpe_top/via_names.py $(ECO_FINAL)/rpe_top.def $(TOP_PART_DEF) > $(ECO_FINAL)/via_names.txt \
		|| { cat $(ECO_FINAL)/via_names.txt; exit 1; }
	python3 flow/scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $@ > $(ECO_FINAL)/gds_pins.log
	$(call stage_end,$(ECO_BUILD)/final)
	$(call stage_summary,$(ECO_REPORTS)/final_report.txt,$(ECO_BUILD)/final)

$(addprefix $(ECO_FINAL)/rpe_top.,def v sdc spef odb): $(ECO_FINAL)/rpe_top.gds

# The area of the patch, with the rerouted nets drawn over the cells.
$(eval $(call content_hash,$(ECO_BUILD)/picture.hash,$(ECO_BUILD)/final.hash flow/eco/picture.tcl,))

$(ECO_BUILD)/patched_nets.png: $(ECO_BUILD)/picture.hash | $(ECO_FINAL)/rpe_top.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL)/rpe_top.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
		PICTURE_LEFS='$(KIT_LEFS) $(TOP_PART_LEF)' PICTURE_NETS=$(ECO_BUILD)/touched.txt \
		openroad -exit -no_splash flow/eco/picture.tcl > $@.log 2>&1

doc/images/rpe_top_eco.png: $(ECO_BUILD)/patched_nets.png
	mkdir -p $(dir $@)
	cp $< $@

# PATCHED PATHS
# Setup at SS and hold at FF through each gate of the patch, flat across both levels, on
# the parasitics that the last sign-off of each level extracted, without and with the
# crosstalk terms that the crosstalk check uses. The top's constraints are the hand-off's,
# as in that check, and hand-off's include file comes later, so they are made in the recipe.
ECO_PATHS_TOP_SPEF ?= build/signoff/rpe_top/parasitics
ECO_PATHS_PART_SPEF ?= build/signoff/rpe_part/parasitics
ECO_PATH_PINS := $(addprefix spare_ahb_,oai22/Y inv/Y nand2/Y nand2_1/Y xor2/Y nor2/Y aoi22/Y nor2_1/Y flop/QN) \
	$(addprefix spare_10_,aoi22/Y inv/Y oai22/Y nand2/Y nand2_1/Y xor2/Y) _16929_/Y _16933_/Y _17715_/Y

.PHONY: eco-paths
eco-paths: $(ECO_FINAL)/rpe_top.gds
	@$(MAKE) --no-print-directory $(TOP_HANDOFF)/rpe_top.func.sdc
	@grep -q eco_sent_next $(ECO_PATHS_TOP_SPEF)/SS.spef \
		|| { echo "ECO: $(ECO_PATHS_TOP_SPEF) was not extracted from the patched top"; exit 1; }
	@for corner in SS FF; do \
		log=$(ECO_BUILD)/paths_$$corner.txt; \
		CHECKS_DIR=checks XT_LEVEL=flat XT_MODE=func XT_CORNER=$$corner XT_SDC=$(TOP_HANDOFF)/rpe_top.func.sdc \
		XT_TOP_NETLIST=$(ECO_FINAL)/rpe_top.v XT_PART_NETLIST=$(PART_FINAL)/rpe_part.v XT_PART_LIB= \
		XT_TOP_SPEF=$(ECO_PATHS_TOP_SPEF)/$$corner.spef XT_PART_SPEF=$(ECO_PATHS_PART_SPEF)/$$corner.spef \
		XT_TERMS=tools/crosstalk_terms.tcl XT_PLAIN=tools/crosstalk_plain.tcl ECO_PATH_PINS='$(ECO_PATH_PINS)' \
		$(PNR_EXE) -no_splash -threads 4 -exit flow/eco/path_report.tcl > $$log 2>&1 \
		&& grep -q '^ECO DONE' $$log && grep -qx 'XT annotation loaded 0' $$log \
		&& ! grep -q '^XT annotation partial [1-9]' $$log \
		|| { echo "ECO: the path session at $$corner failed, see $$log"; tail -n 20 $$log; exit 1; }; \
		grep '^ECO [SF]' $$log; done

# ORDER OF THE LIVE FLAG AND THE ACKNOWLEDGE
# The fabric side takes a changed acknowledge as a snapshot's end only while it sees the
# live flag, and the flag falls a clk cycle before the acknowledge is cleared in a core
# reset. The session gives each one's arrival at the fabric's synchronizer and the margin
# by which the flag's fall arrives first, on the same parasitics as the patched paths.
.PHONY: cdc-order
cdc-order: $(ECO_FINAL)/rpe_top.gds
	@$(MAKE) --no-print-directory $(TOP_HANDOFF)/rpe_top.func.sdc
	@for corner in SS FF; do \
		log=$(ECO_BUILD)/cdc_order_$$corner.txt; \
		CHECKS_DIR=checks XT_LEVEL=flat XT_MODE=func XT_CORNER=$$corner XT_SDC=$(TOP_HANDOFF)/rpe_top.func.sdc \
		XT_TOP_NETLIST=$(ECO_FINAL)/rpe_top.v XT_PART_NETLIST=$(PART_FINAL)/rpe_part.v XT_PART_LIB= \
		XT_TOP_SPEF=$(ECO_PATHS_TOP_SPEF)/$$corner.spef XT_PART_SPEF=$(ECO_PATHS_PART_SPEF)/$$corner.spef \
		$(PNR_EXE) -no_splash -threads 4 -exit flow/analyses/cdc_order.tcl > $$log 2>&1 \
		&& grep -q "^CDC $$corner DONE" $$log \
		|| { echo "CDC: the order session at $$corner failed, see $$log"; tail -n 20 $$log; exit 1; }; \
		grep '^CDC' $$log; done
