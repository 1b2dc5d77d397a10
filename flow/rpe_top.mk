# TOP
TOP_BUILD ?= build/rpe_top
TOP_RTL ?= rtl/rpe_top.sv $(sort $(wildcard rtl/top_*.sv)) rtl/rpe_clock_gate.sv rtl/rpe_sync.sv \
	rtl/rpe_test_gate.sv rtl/rpe_part.sv
TOP_SDC := constraints/rpe_top.func.sdc
TOP_SHIFT_SDC := constraints/rpe_top.shift.sdc
TOP_CONFIG := flow/rpe_top/config.mk
TOP_CHECKS := $(wildcard flow/scripts/check_*.tcl)
TOP_FLOORPLAN_HOOKS := $(addprefix flow/rpe_top/,outline.tcl floorplan.tcl partitions.tcl \
	center.tcl regions.tcl pdn.tcl floorplan_checks.tcl) flow/scripts/scan_swap.tcl $(TOP_CHECKS)
TOP_GPLACE_HOOKS := $(addprefix flow/rpe_top/,pins.tcl global_place_checks.tcl) \
	flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl flow/rpe_top/spine_nets.tcl $(TOP_CHECKS) \
	$(PNR_TOP_HOOKS)
TOP_PLACE_HOOKS := flow/scripts/scan_enable_slew.tcl flow/rpe_top/place_report.tcl $(TOP_CHECKS)
TOP_RESULTS = $(TOP_BUILD)/work/results/asap7/rpe_top/base
TOP_REPORTS = $(TOP_BUILD)/work/reports/asap7/rpe_top/base

# The partitions enter the top as their placed abstract and one timing view a corner.
TOP_PART_LEF ?= build/rpe_part/views/rpe_part.lef
TOP_PART_SLOW_LIB ?= build/rpe_part/views/rpe_part_SS.lib
TOP_PART_FAST_LIB ?= build/rpe_part/views/rpe_part_FF.lib
TOP_PART_VIEWS := $(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) $(TOP_PART_FAST_LIB)
TOP_PART_SCAN_CHAINS ?= build/rpe_part/scan_chains.txt

# Barred in layout: the platform's crowded cells, flops without a scan twin, flops of any
# threshold but the first, and the clock gates with a slow enable. ICGx4DC needs about
# 110 ps of enable setup at SS against 60 ps for ICGx4, which the early gates behind
# out_ready cannot give.
TOP_FLOW_VARIABLES := TOP_SDC=$(abspath $(TOP_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	CORE_PERIOD=$(CORE_PERIOD) \
	PART_LEF=$(abspath $(TOP_PART_LEF)) PART_SLOW_LIB=$(abspath $(TOP_PART_SLOW_LIB)) \
	PART_FAST_LIB=$(abspath $(TOP_PART_FAST_LIB)) PART_SCAN_CHAINS=$(abspath $(TOP_PART_SCAN_CHAINS)) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
	SDF*_75t_R SDF*_75t_SL DFF*_75t_R DFF*_75t_SL ICG*DC_ASAP7*' $(PNR_TOP_VARIABLES)
top_flow = $(call flow_steps,$(TOP_BUILD)/work,$(TOP_CONFIG),$(1),$(TOP_FLOW_VARIABLES))

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb doc/images/rpe_top_placed.png

$(TOP_BUILD):
	mkdir -p $@

# The partitions stay black boxes in synthesis, read from their RTL for their ports only.
# Their pins are then timed at 0.4 of the period for outputs and 0.6 for inputs, which
# are the partition's own budgets, so the top does not wait for the partition's views.
# The reset bypass keeps its AND cell. The output registers keep their enable multiplexers,
# because out_ready reaches their enable late in the cycle and a gate's enable is due
# before the gate's clock, which is earlier than the registers'.
TOP_SYNTH_KEEP := u_reset.u_bypass
TOP_SYNTH_UNGATED := u_output.out_data u_output.skid_data_q

$(eval $(call content_hash,$(TOP_BUILD)/synth.hash,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,\
	$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_CLOCK_GATE) $(TOP_SYNTH_KEEP) $(TOP_SYNTH_UNGATED) \
	CORE_PERIOD=$(CORE_PERIOD)))

$(TOP_BUILD)/synth.v: export SYNTH_BLACKBOXES := rpe_part
$(TOP_BUILD)/synth.v: export SYNTH_KEEP := $(TOP_SYNTH_KEEP)
$(TOP_BUILD)/synth.v: export SYNTH_UNGATED := $(TOP_SYNTH_UNGATED)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	$(call stage_start,$(TOP_BUILD)/synth)
	$(call synthesize,rpe_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD),)
	$(call stage_end,$(TOP_BUILD)/synth)

# NETLIST-ONLY LAYOUT
# The synthesized netlist linked and written as an unplaced DEF. A planted fault in the
# crossings needs no layout, so its build puts this DEF where the routed top's stands.
$(TOP_BUILD)/reference.def: $(TOP_BUILD)/synth.v flow/scripts/reference_def.tcl
	REFERENCE_LEFS='$(KIT_LEFS) $(TOP_PART_LEF)' REFERENCE_NETLIST=$< REFERENCE_DEF=$@.new \
		$(PNR_EXE) -exit -no_splash flow/scripts/reference_def.tcl > $(TOP_BUILD)/reference.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/reference.log; exit 1; }
	mv $@.new $@

$(eval $(call content_hash,$(TOP_BUILD)/floorplan.hash,$(TOP_BUILD)/synth.hash $(TOP_SDC) \
	$(TOP_SHIFT_SDC) $(TOP_PART_VIEWS) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS),\
	$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash | $(TOP_BUILD)/synth.v
	$(call stage_start,$(TOP_BUILD)/floorplan)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_flow,do-1_synth do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.def $(TOP_BUILD)/floorplan.def
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan.sdc
	cp $(addprefix $(TOP_REPORTS)/,outline.txt partitions.txt scan_swap.txt) $(TOP_BUILD)/
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	$(call stage_end,$(TOP_BUILD)/floorplan)

$(eval $(call content_hash,$(TOP_BUILD)/gplace.hash,$(TOP_BUILD)/floorplan.hash $(TOP_CONFIG) \
	$(TOP_GPLACE_HOOKS) $(TOP_PART_SCAN_CHAINS),$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(TOP_BUILD)/gplace.odb: $(TOP_BUILD)/gplace.hash | $(TOP_BUILD)/floorplan.odb
	$(call stage_start,$(TOP_BUILD)/gplace)
	cp $(TOP_BUILD)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(call top_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(TOP_RESULTS)/3_3_place_gp.def $(TOP_BUILD)/gplace.def
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_REPORTS)/spare_cells.txt $(TOP_BUILD)/
	cp $(TOP_RESULTS)/3_3_place_gp.odb $@
	$(call stage_end,$(TOP_BUILD)/gplace)

$(eval $(call content_hash,$(TOP_BUILD)/place.hash,$(TOP_BUILD)/gplace.hash $(TOP_CONFIG) \
	$(TOP_PLACE_HOOKS),$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash | $(TOP_BUILD)/gplace.odb
	$(call stage_start,$(TOP_BUILD)/place)
	cp $(TOP_BUILD)/gplace.odb $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(call top_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(TOP_RESULTS)/3_5_place_dp.def $(TOP_BUILD)/place.def
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place.sdc
	cp $(addprefix $(TOP_REPORTS)/,place_report.txt place_setup_slow.txt place_hold_fast.txt) \
		$(TOP_BUILD)/
	cp $(TOP_RESULTS)/3_place.odb $@
	$(call stage_end,$(TOP_BUILD)/place)

$(eval $(call content_hash,$(TOP_BUILD)/picture.hash,$(TOP_BUILD)/place.hash flow/scripts/picture.tcl,))

$(TOP_BUILD)/place.png: $(TOP_BUILD)/picture.hash | $(TOP_BUILD)/place.odb
	$(call picture,$(TOP_BUILD)/place.def,$@,$(KIT_LEFS) $(TOP_PART_LEF))

doc/images/rpe_top_placed.png: $(TOP_BUILD)/place.png
	mkdir -p $(dir $@)
	cp $< $@

# CLOCK TREE AND ROUTING
TOP_CTS_HOOKS := $(addprefix flow/rpe_top/,clock_tree.tcl cts_repair.tcl clock_report.tcl) \
	flow/scripts/stage_report.tcl
TOP_GROUTE_HOOKS := $(addprefix flow/rpe_top/,global_route_report.tcl route_rules.tcl spine_nets.tcl \
	clock_report.tcl spine_tracks.py) flow/scripts/clock_rule.tcl $(PNR_TOP_HOOKS) $(addprefix flow/scripts/,global_route_report.tcl markers.tcl \
	stage_report.tcl)
TOP_ROUTE_HOOKS := $(addprefix flow/rpe_top/,route_report.tcl clock_report.tcl) \
	$(addprefix flow/scripts/,route_report.tcl markers.tcl stage_report.tcl)
TOP_FINAL_HOOKS := $(addprefix flow/rpe_top/,final_report.tcl clock_report.tcl supply_rc.tcl \
	via_names.py) flow/scripts/stage_report.tcl flow/scripts/gds_pins.py
TOP_FINAL = $(TOP_BUILD)/final
TOP_PART_GDS ?= build/rpe_part/final/rpe_part.gds
TOP_PART_DEF ?= build/rpe_part/final/rpe_part.def
top_summary = python3 flow/rpe_top/summary.py $(TOP_BUILD) > $(TOP_BUILD)/summary.txt

.PHONY: top-cts top-global-route top-route top-eco top-final top-all
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_FINAL)/rpe_top.gds doc/images/rpe_top_routed.png doc/images/rpe_top_spine.png \
	doc/images/rpe_top_spine_stretch.png $(TOP_FINAL)/spare_tracks.txt
top-all: top-place top-final

$(eval $(call content_hash,$(TOP_BUILD)/cts.hash,$(TOP_BUILD)/place.hash $(TOP_CONFIG) \
	$(TOP_CTS_HOOKS) $(TOP_SDC) flow/rpe_top/summary.py,$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash | $(TOP_BUILD)/place.odb
	$(call stage_start,$(TOP_BUILD)/cts)
	cp $(TOP_BUILD)/place.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/place.sdc $(TOP_RESULTS)/3_place.sdc
	$(call top_flow,do-4_1_cts do-4_cts)
	cp $(TOP_RESULTS)/4_cts.def $(TOP_BUILD)/cts.def
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	cp $(addprefix $(TOP_REPORTS)/,clock_plan.txt cts_tree.txt cts_setup_paths.txt cts_hold_paths.txt) \
		$(TOP_BUILD)/
	cp $(TOP_RESULTS)/4_cts.odb $@
	$(call stage_end,$(TOP_BUILD)/cts)
	$(call stage_summary,$(TOP_REPORTS)/cts_report.txt,$(TOP_BUILD)/cts)
	$(top_summary)

# Global routing writes the track use of the spine beside its database.
$(eval $(call content_hash,$(TOP_BUILD)/global_route.hash,$(TOP_BUILD)/cts.hash $(TOP_CONFIG) \
	$(TOP_GROUTE_HOOKS),$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.hash | $(TOP_BUILD)/cts.odb
	$(call stage_start,$(TOP_BUILD)/global_route)
	cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(call top_flow,do-5_1_grt)
	cp $(TOP_RESULTS)/5_1_grt.def $(TOP_BUILD)/global_route.def
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/global_route.sdc
	cp $(TOP_REPORTS)/global_route_setup_paths.txt $(TOP_REPORTS)/global_route_hold_paths.txt $(TOP_BUILD)/
	python3 flow/rpe_top/spine_tracks.py $(TOP_RESULTS)/route.guide $(TOP_BUILD)/global_route.def $(TOP_PART_LEF) \
		> $(TOP_BUILD)/spine_tracks.txt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	$(call stage_end,$(TOP_BUILD)/global_route)
	{ cat $(TOP_REPORTS)/global_route_report.txt $(TOP_BUILD)/spine_tracks.txt; \
		echo "runtime              $$(cat $(TOP_BUILD)/global_route.runtime)"; } > $(TOP_BUILD)/global_route_summary.txt
	$(top_summary)

$(eval $(call content_hash,$(TOP_BUILD)/route.hash,$(TOP_BUILD)/global_route.hash $(TOP_CONFIG) \
	$(TOP_ROUTE_HOOKS),$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash | $(TOP_BUILD)/global_route.odb
	$(call stage_start,$(TOP_BUILD)/route)
	cp $(TOP_BUILD)/global_route.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_BUILD)/global_route.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(call top_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route.sdc
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_BUILD)/route_drc.rpt
	cp $(TOP_RESULTS)/5_route.odb $@
	$(call stage_end,$(TOP_BUILD)/route)
	$(call stage_summary,$(TOP_REPORTS)/route_report.txt,$(TOP_BUILD)/route)
	$(top_summary)

# The ECO stage repairs what the routed database still misses with extracted parasitics,
# hold first, then takes excess hold buffers off setup-critical paths, then repairs setup,
# then hold at FF once more. Two last passes move the output stage's control gates beside
# their registers and mend those registers' hold. It leaves a database whose slacks meet
# its margins, with no control gate to move, unchanged.
TOP_ECO_SCRIPT := flow/rpe_top/eco.tcl
TOP_ECO_HOOKS := $(TOP_ECO_SCRIPT) flow/scripts/markers.tcl flow/rpe_top/spine_nets.tcl

$(eval $(call content_hash,$(TOP_BUILD)/eco.hash,$(TOP_BUILD)/route.hash $(TOP_CONFIG) \
	$(TOP_ECO_HOOKS) $(TOP_SDC),$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

# $(call top_eco,PASS,SOURCE,RESULT) runs one pass of the stage.
top_eco = $(call top_flow,run RUN_SCRIPT=$(abspath $(TOP_ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco_$(1) \
	ECO_PASS=$(1) ECO_SOURCE=$(abspath $(2)) ECO_RESULT=$(abspath $(3))) \
	> $(TOP_BUILD)/eco_$(1).log 2>&1 || { tail -n 30 $(TOP_BUILD)/eco_$(1).log; exit 1; }

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash | $(TOP_BUILD)/route.odb
	$(call stage_start,$(TOP_BUILD)/eco)
	rm -f $@.new $(TOP_BUILD)/eco_hold.odb $(TOP_BUILD)/eco_slow_hold.odb $(TOP_BUILD)/eco_trim.odb \
		$(TOP_BUILD)/eco_setup.odb $(TOP_BUILD)/eco_final_hold.odb $(TOP_BUILD)/eco_control.odb
	$(call top_eco,hold,$(TOP_BUILD)/route.odb,$(TOP_BUILD)/eco_hold.odb)
	$(call top_eco,slow_hold,$(TOP_BUILD)/eco_hold.odb,$(TOP_BUILD)/eco_slow_hold.odb)
	$(call top_eco,trim,$(TOP_BUILD)/eco_slow_hold.odb,$(TOP_BUILD)/eco_trim.odb)
	$(call top_eco,setup,$(TOP_BUILD)/eco_trim.odb,$(TOP_BUILD)/eco_setup.odb)
	$(call top_eco,final_hold,$(TOP_BUILD)/eco_setup.odb,$(TOP_BUILD)/eco_final_hold.odb)
	$(call top_eco,control,$(TOP_BUILD)/eco_final_hold.odb,$(TOP_BUILD)/eco_control.odb)
	$(call top_eco,control_hold,$(TOP_BUILD)/eco_control.odb,$@.new)
	cat $(addprefix $(TOP_REPORTS)/eco_,hold_report.txt slow_hold_report.txt trim_report.txt setup_report.txt \
		final_hold_report.txt control_report.txt control_hold_report.txt) > $(TOP_BUILD)/eco_report.txt
	mv $@.new $@
	$(call stage_end,$(TOP_BUILD)/eco)
	cat $(TOP_BUILD)/eco_report.txt

# The final stage merges the partitions' own GDS into the top's and writes the paths that
# the sign-off configuration reads.
$(eval $(call content_hash,$(TOP_BUILD)/final.hash,$(TOP_BUILD)/eco.hash $(TOP_CONFIG) \
	$(TOP_FINAL_HOOKS) $(TOP_PART_GDS) $(TOP_PART_DEF),$(PNR_VERSION) $(TOP_FLOW_VARIABLES)))

$(TOP_FINAL)/rpe_top.gds: $(TOP_BUILD)/final.hash | $(TOP_BUILD)/eco.odb
	$(call stage_start,$(TOP_BUILD)/final)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_BUILD)/eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/route.sdc $(TOP_RESULTS)/5_route.sdc
	$(call top_flow,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
		ADDITIONAL_GDS=$(abspath $(TOP_PART_GDS)))
	for suffix in def v sdc spef odb; do \
		cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_FINAL)/rpe_top.$$suffix || exit 1; done
	python3 flow/rpe_top/via_names.py $(TOP_FINAL)/rpe_top.def $(TOP_PART_DEF) > $(TOP_FINAL)/via_names.txt \
		|| { cat $(TOP_FINAL)/via_names.txt; exit 1; }
	python3 flow/scripts/gds_pins.py $(TOP_RESULTS)/6_final.gds $@ > $(TOP_FINAL)/gds_pins.log
	$(call stage_end,$(TOP_BUILD)/final)
	$(call stage_summary,$(TOP_REPORTS)/final_report.txt,$(TOP_BUILD)/final)
	$(top_summary)

$(addprefix $(TOP_FINAL)/rpe_top.,def v sdc spef odb): $(TOP_FINAL)/rpe_top.gds

$(eval $(call content_hash,$(TOP_BUILD)/routed_picture.hash,$(TOP_BUILD)/final.hash flow/scripts/picture.tcl,))

$(TOP_FINAL)/rpe_top.png: $(TOP_BUILD)/routed_picture.hash | $(TOP_FINAL)/rpe_top.gds
	$(call picture,$(TOP_FINAL)/rpe_top.def,$@,$(KIT_LEFS) $(TOP_PART_LEF))

doc/images/rpe_top_routed.png: $(TOP_FINAL)/rpe_top.png
	mkdir -p $(dir $@)
	cp $< $@

# SPINE PICTURES
# A window of 3 by 2 um between the center and the north pair, where the tracks of M5 to M7
# can be counted beside the trunks under the spine rule, and the whole width of the spine
# over 20 um around it with that window framed.
TOP_SPINE_AREA := 89 185 92 187
TOP_SPINE_STRETCH := 84.24 176 106.272 196
TOP_SPINE_PICTURE = python3 flow/scripts/spine_picture.py --def $(TOP_FINAL)/rpe_top.def \
	--lef $(KIT_LEFS) $(TOP_PART_LEF) --rules spine_trunk --layers M5 M6 M7

$(eval $(call content_hash,$(TOP_BUILD)/spine_picture.hash,$(TOP_BUILD)/final.hash flow/scripts/spine_picture.py \
	checks/rule_spacing,$(TOP_SPINE_AREA) $(TOP_SPINE_STRETCH)))

$(TOP_FINAL)/rpe_top_spine.png: $(TOP_BUILD)/spine_picture.hash | $(TOP_FINAL)/rpe_top.gds
	$(TOP_SPINE_PICTURE) --area $(TOP_SPINE_AREA) --scale 0.5 --out $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

$(TOP_FINAL)/rpe_top_spine_stretch.png: $(TOP_BUILD)/spine_picture.hash | $(TOP_FINAL)/rpe_top.gds
	$(TOP_SPINE_PICTURE) --area $(TOP_SPINE_STRETCH) --mark $(TOP_SPINE_AREA) --scale 5 --out $@ > $@.log 2>&1 \
		|| { cat $@.log; exit 1; }

doc/images/rpe_top_spine.png doc/images/rpe_top_spine_stretch.png: doc/images/%: $(TOP_FINAL)/%
	mkdir -p $(dir $@)
	cp $< $@

# SPARE ACCESS
# The free routing tracks over one spare gate beside the AHB-Lite slave, on the routed top.
TOP_TRACKS_CELL := spare_ahb_nand2
TOP_TRACKS_LAYERS := M2 M3 M4 M5

$(TOP_FINAL)/spare_tracks.txt: $(TOP_BUILD)/final.hash flow/scripts/spare_tracks.tcl | $(TOP_FINAL)/rpe_top.gds
	TRACKS_LEFS='$(KIT_LEFS) $(TOP_PART_LEF)' TRACKS_DEF=$(TOP_FINAL)/rpe_top.def TRACKS_CELL=$(TOP_TRACKS_CELL) \
		TRACKS_LAYERS='$(TOP_TRACKS_LAYERS)' TRACKS_OUT=$@ $(PNR_EXE) -exit -no_splash flow/scripts/spare_tracks.tcl \
		> $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	cat $@
