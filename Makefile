include flow/common.mk
include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all handoff
all: part-final part-views

# SPEED GRADES
# One layout of each level serves both grades. It is synthesized and laid out at the
# 1.30 GHz grade's core period, and sign-off and the project's checks judge it at both.
# The constraints read the core period in ps from CORE_PERIOD.
LAYOUT_PERIOD := 769.2
SPEC_PERIOD := 841.7
export CORE_PERIOD := $(LAYOUT_PERIOD)

# SYNTHESIS SETTINGS
SYNTH_VT := LVT RVT SLVT
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef

# PARTITION
PART_BUILD ?= build/rpe_part
PART_RTL ?= rtl/rpe_part.sv $(sort $(wildcard rtl/part_*.sv)) \
	rtl/rpe_clock_gate.sv rtl/rpe_sram_256x64.sv rtl/rpe_sync.sv
PART_SDC := constraints/rpe_part.func.sdc
PART_SHIFT_SDC := constraints/rpe_part.shift.sdc
PART_CONFIG := flow/rpe_part/config.mk
PART_CHECKS := $(wildcard flow/scripts/check_*.tcl)
PART_FLOORPLAN_HOOKS := $(addprefix flow/rpe_part/,outline.tcl macros.tcl pins.tcl pdn.tcl \
	floorplan_checks.tcl) flow/scripts/scan_swap.tcl $(PART_CHECKS)
PART_GPLACE_HOOKS := flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl \
	flow/rpe_part/global_place_checks.tcl $(PART_CHECKS) $(PNR_PART_HOOKS)
PART_PLACE_HOOKS := flow/scripts/scan_enable_slew.tcl flow/rpe_part/place_report.tcl $(PART_CHECKS)
PART_CTS_HOOKS := flow/rpe_part/cts_setup.tcl flow/rpe_part/cts_repair.tcl flow/scripts/stage_report.tcl
PART_GROUTE_HOOKS := $(addprefix flow/scripts/,global_route_report.tcl markers.tcl stage_report.tcl clock_rule.tcl) \
	flow/rpe_part/route_rules.tcl
PART_ROUTE_HOOKS := $(addprefix flow/scripts/,route_report.tcl markers.tcl stage_report.tcl) flow/rpe_part/fill_report.tcl
PART_FINAL_HOOKS := flow/rpe_part/final_report.tcl flow/scripts/stage_report.tcl flow/scripts/gds_pins.py
PART_VIEWS_SCRIPT := flow/scripts/views.tcl
PART_FINAL = $(PART_BUILD)/final
PART_VIEWS = $(PART_BUILD)/views
PART_RESULTS = $(PART_BUILD)/work/results/asap7/rpe_part/base
PART_REPORTS = $(PART_BUILD)/work/reports/asap7/rpe_part/base

# Barred in layout: the platform's crowded cells, flops without a scan twin, and flops of
# any threshold but the first.
PART_FLOW_VARIABLES := PART_SDC=$(abspath $(PART_SDC)) PART_SHIFT_SDC=$(abspath $(PART_SHIFT_SDC)) \
	CORE_PERIOD=$(CORE_PERIOD) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
	SDF*_75t_R SDF*_75t_SL DFF*_75t_R DFF*_75t_SL' $(PNR_PART_VARIABLES)
part_flow = $(call flow_steps,$(PART_BUILD)/work,$(PART_CONFIG),$(1),$(PART_FLOW_VARIABLES))

.PHONY: part-synth part-floorplan part-ci part-place part-cts part-global-route part-route part-final part-views
part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/floorplan.odb
part-ci: $(PART_BUILD)/gplace.odb
part-place: $(PART_BUILD)/place.odb $(PART_BUILD)/place.png
part-cts: $(PART_BUILD)/cts.odb
part-global-route: $(PART_BUILD)/global_route.odb
part-route: $(PART_BUILD)/route.odb
part-final: $(PART_FINAL)/rpe_part.gds $(PART_BUILD)/synth/rpe_part.v doc/images/rpe_part_routed.png
part-views: $(PART_VIEWS)/rpe_part.lef $(PART_VIEWS)/rpe_part_SS.lib $(PART_VIEWS)/rpe_part_TT.lib \
	$(PART_VIEWS)/rpe_part_FF.lib

$(PART_BUILD):
	mkdir -p $@

$(eval $(call content_hash,$(PART_BUILD)/synth.hash,$(PART_RTL) $(PART_SDC) tools/synth.tcl,\
	$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_CLOCK_GATE) CORE_PERIOD=$(CORE_PERIOD)))

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.hash
	$(call stage_start,$(PART_BUILD)/synth)
	$(call synthesize,rpe_part,$(PART_RTL),$(PART_SDC),$(PART_BUILD),fakeram_256x64)
	$(call stage_end,$(PART_BUILD)/synth)

# Synthesis gives the same netlist for the same inputs, byte for byte, so the layout
# starts from the netlist's content and not from that of the synthesis inputs.
$(eval $(call content_hash,$(PART_BUILD)/floorplan.hash,$(PART_BUILD)/synth.v $(PART_SDC) \
	$(PART_SHIFT_SDC) $(PART_CONFIG) $(PART_FLOORPLAN_HOOKS),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/floorplan.hash
	$(call stage_start,$(PART_BUILD)/floorplan)
	mkdir -p $(PART_RESULTS)
	cp $(PART_BUILD)/synth.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(call part_flow,do-1_synth do-floorplan)
	cp $(PART_RESULTS)/2_floorplan.def $(PART_BUILD)/floorplan.def
	cp $(PART_RESULTS)/2_floorplan.sdc $(PART_BUILD)/floorplan.sdc
	cp $(PART_REPORTS)/outline.txt $(PART_REPORTS)/macros.txt $(PART_REPORTS)/scan_swap.txt $(PART_BUILD)/
	cp $(PART_RESULTS)/2_floorplan.odb $@
	$(call stage_end,$(PART_BUILD)/floorplan)

$(eval $(call content_hash,$(PART_BUILD)/gplace.hash,$(PART_BUILD)/floorplan.hash $(PART_CONFIG) \
	$(PART_GPLACE_HOOKS),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_BUILD)/gplace.odb: $(PART_BUILD)/gplace.hash | $(PART_BUILD)/floorplan.odb
	$(call stage_start,$(PART_BUILD)/gplace)
	cp $(PART_BUILD)/floorplan.odb $(PART_RESULTS)/2_floorplan.odb
	cp $(PART_BUILD)/floorplan.sdc $(PART_RESULTS)/2_floorplan.sdc
	$(call part_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(PART_RESULTS)/3_3_place_gp.def $(PART_BUILD)/gplace.def
	cp $(PART_REPORTS)/scan_chains.txt $(PART_REPORTS)/spare_cells.txt $(PART_BUILD)/
	cp $(PART_RESULTS)/3_3_place_gp.odb $@
	$(call stage_end,$(PART_BUILD)/gplace)

# The top balances its scan chains against the partition's chain report.
$(PART_BUILD)/scan_chains.txt: $(PART_BUILD)/gplace.odb

$(eval $(call content_hash,$(PART_BUILD)/place.hash,$(PART_BUILD)/gplace.hash $(PART_CONFIG) \
	$(PART_PLACE_HOOKS),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_BUILD)/place.odb: $(PART_BUILD)/place.hash | $(PART_BUILD)/gplace.odb
	$(call stage_start,$(PART_BUILD)/place)
	cp $(PART_BUILD)/gplace.odb $(PART_RESULTS)/3_3_place_gp.odb
	cp $(PART_BUILD)/floorplan.sdc $(PART_RESULTS)/2_floorplan.sdc
	$(call part_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(PART_RESULTS)/3_5_place_dp.def $(PART_BUILD)/place.def
	cp $(PART_RESULTS)/3_place.sdc $(PART_BUILD)/place.sdc
	cp $(PART_REPORTS)/place_report.txt $(PART_REPORTS)/place_paths.txt $(PART_BUILD)/
	cp $(PART_RESULTS)/3_place.odb $@
	$(call stage_end,$(PART_BUILD)/place)

$(eval $(call content_hash,$(PART_BUILD)/picture.hash,$(PART_BUILD)/place.hash flow/scripts/picture.tcl,))

$(PART_BUILD)/place.png: $(PART_BUILD)/picture.hash | $(PART_BUILD)/place.odb
	$(call picture,$(PART_BUILD)/place.def,$@,$(KIT_LEFS))

# EQUIVALENCE
# The last netlist of the placement flow, scan chains included, is proved equal to the
# RTL with scan_en held low. Cells are compared by their slow-corner Liberty.
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: part-equiv
part-equiv: $(PART_BUILD)/gplace.v
	THREADS=$(THREADS) tools/equiv.sh rpe_part $< $(PART_BUILD)/equiv $(PART_BUILD)/synth_hints \
		'$(PART_RTL)' '$(EQUIV_LIBS)' scan_out

$(PART_BUILD)/gplace.v: $(PART_BUILD)/gplace.hash | $(PART_BUILD)/gplace.odb
	NETLIST_ODB=$(PART_BUILD)/gplace.odb NETLIST_OUT=$@ $(PNR_EXE) -exit -no_splash \
		flow/scripts/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(eval $(call content_hash,$(PART_BUILD)/cts.hash,$(PART_BUILD)/place.hash $(PART_CONFIG) \
	$(PART_CTS_HOOKS) $(PART_SDC),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_BUILD)/cts.odb: $(PART_BUILD)/cts.hash | $(PART_BUILD)/place.odb
	$(call stage_start,$(PART_BUILD)/cts)
	cp $(PART_BUILD)/place.odb $(PART_RESULTS)/3_place.odb
	cp $(PART_BUILD)/place.sdc $(PART_RESULTS)/3_place.sdc
	$(call part_flow,do-4_1_cts do-4_cts)
	cp $(PART_RESULTS)/4_cts.def $(PART_BUILD)/cts.def
	cp $(PART_RESULTS)/4_cts.sdc $(PART_BUILD)/cts.sdc
	cp $(PART_REPORTS)/sram_clocks.txt $(PART_REPORTS)/cts_setup_paths.txt $(PART_REPORTS)/cts_hold_paths.txt $(PART_BUILD)/
	cp $(PART_RESULTS)/4_cts.odb $@
	$(call stage_end,$(PART_BUILD)/cts)
	$(call stage_summary,$(PART_REPORTS)/cts_report.txt,$(PART_BUILD)/cts)

$(eval $(call content_hash,$(PART_BUILD)/global_route.hash,$(PART_BUILD)/cts.hash $(PART_CONFIG) \
	$(PART_GROUTE_HOOKS),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_BUILD)/global_route.odb: $(PART_BUILD)/global_route.hash | $(PART_BUILD)/cts.odb
	$(call stage_start,$(PART_BUILD)/global_route)
	cp $(PART_BUILD)/cts.odb $(PART_RESULTS)/4_cts.odb
	cp $(PART_BUILD)/cts.sdc $(PART_RESULTS)/4_cts.sdc
	rm -f $(PART_REPORTS)/congestion*.rpt
	$(call part_flow,do-5_1_grt)
	cp $(PART_RESULTS)/5_1_grt.def $(PART_BUILD)/global_route.def
	cp $(PART_RESULTS)/5_1_grt.sdc $(PART_BUILD)/global_route.sdc
	cp $(PART_REPORTS)/global_route_setup_paths.txt $(PART_REPORTS)/global_route_hold_paths.txt $(PART_BUILD)/
	cp $(PART_RESULTS)/5_1_grt.odb $@
	$(call stage_end,$(PART_BUILD)/global_route)
	$(call stage_summary,$(PART_REPORTS)/global_route_report.txt,$(PART_BUILD)/global_route)

$(eval $(call content_hash,$(PART_BUILD)/route.hash,$(PART_BUILD)/global_route.hash $(PART_CONFIG) \
	$(PART_ROUTE_HOOKS),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_BUILD)/route.odb: $(PART_BUILD)/route.hash | $(PART_BUILD)/global_route.odb
	$(call stage_start,$(PART_BUILD)/route)
	cp $(PART_BUILD)/global_route.odb $(PART_RESULTS)/5_1_grt.odb
	cp $(PART_BUILD)/global_route.sdc $(PART_RESULTS)/5_1_grt.sdc
	$(call part_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(PART_RESULTS)/5_route.sdc $(PART_BUILD)/route.sdc
	cp $(PART_RESULTS)/5_route.def $(PART_BUILD)/route.def
	cp $(PART_REPORTS)/5_route_drc.rpt $(PART_BUILD)/route_drc.rpt
	cp $(PART_RESULTS)/5_route.odb $@
	$(call stage_end,$(PART_BUILD)/route)
	$(call stage_summary,$(PART_REPORTS)/route_report.txt,$(PART_BUILD)/route)

# The final stage writes the paths that the sign-off configuration reads.
$(eval $(call content_hash,$(PART_BUILD)/final.hash,$(PART_BUILD)/route.hash $(PART_CONFIG) \
	$(PART_FINAL_HOOKS),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_FINAL)/rpe_part.gds: $(PART_BUILD)/final.hash | $(PART_BUILD)/route.odb
	$(call stage_start,$(PART_BUILD)/final)
	mkdir -p $(PART_FINAL)
	cp $(PART_BUILD)/route.odb $(PART_RESULTS)/5_route.odb
	cp $(PART_BUILD)/route.sdc $(PART_RESULTS)/5_route.sdc
	$(call part_flow,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for suffix in def v sdc spef odb; do \
		cp $(PART_RESULTS)/6_final.$$suffix $(PART_FINAL)/rpe_part.$$suffix || exit 1; done
	python3 flow/scripts/gds_pins.py $(PART_RESULTS)/6_final.gds $@ > $(PART_FINAL)/gds_pins.log
	$(call stage_end,$(PART_BUILD)/final)
	$(call stage_summary,$(PART_REPORTS)/final_report.txt,$(PART_BUILD)/final)

# The final stage writes its DEF, netlist, parasitics and database beside the GDS.
$(addprefix $(PART_FINAL)/rpe_part.,def v sdc spef odb): $(PART_FINAL)/rpe_part.gds

$(PART_BUILD)/synth/rpe_part.v: $(PART_BUILD)/synth.v
	mkdir -p $(dir $@)
	cp $< $@

$(eval $(call content_hash,$(PART_BUILD)/routed_picture.hash,$(PART_BUILD)/final.hash flow/scripts/picture.tcl,))

$(PART_FINAL)/rpe_part.png: $(PART_BUILD)/routed_picture.hash | $(PART_FINAL)/rpe_part.gds
	$(call picture,$(PART_FINAL)/rpe_part.def,$@,$(KIT_LEFS))

doc/images/rpe_part_routed.png: $(PART_FINAL)/rpe_part.png
	mkdir -p $(dir $@)
	cp $< $@

# VIEWS
# Each timing view is written in a session of its own with one corner loaded, as several
# loaded corners give every view the slow clock-to-output. The views read the constraints
# without the driving cells, whose delay would count into every arc.
$(eval $(call content_hash,$(PART_BUILD)/views.hash,$(PART_BUILD)/final.hash $(PART_SDC) \
	$(PART_VIEWS_SCRIPT),$(PNR_VERSION) $(PART_FLOW_VARIABLES)))

$(PART_VIEWS)/rpe_part.sdc: $(PART_BUILD)/views.hash | $(PART_FINAL)/rpe_part.gds
	mkdir -p $(PART_VIEWS)
	grep -v '^set_driving_cell' $(PART_SDC) > $@

$(PART_VIEWS)/rpe_part_%.lib: $(PART_VIEWS)/rpe_part.sdc
	$(call part_flow,run RUN_SCRIPT=$(abspath $(PART_VIEWS_SCRIPT)) RUN_LOG_NAME_STEM=views_$* \
		VIEW_CORNER=$* VIEW_DIR=$(abspath $(PART_VIEWS)) VIEW_SOURCE=$(abspath $(PART_FINAL)/rpe_part) \
		VIEW_SDC=$(abspath $<)) > $(PART_VIEWS)/views_$*.log 2>&1 || { tail -n 20 $(PART_VIEWS)/views_$*.log; exit 1; }

$(PART_VIEWS)/rpe_part.lef: $(PART_VIEWS)/rpe_part_TT.lib

-include flow/rpe_top.mk
include flow/analyses.mk
include flow/handoff.mk
include flow/flat.mk

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants at both levels, the root gate checker on the top's bench,
# the partition through global placement with its equivalence proof and floorplan check,
# and the early constraint check of each level. The targets are independent, so make -j
# runs them side by side.
CI_BUILD := build/ci
CI_LEVEL_THREADS ?= 4

.PHONY: ci ci-taps ci-model ci-function-part ci-function-top ci-gates ci-part ci-early-top ci-spine
ci: ci-model ci-function-part ci-function-top ci-gates ci-taps ci-part ci-early-top ci-spine
	@echo "CI PASS"

ci-model:
	python3 -m unittest discover -s model -v
	rm -rf $(CI_BUILD)/cases && python3 model/gen_cases.py --out $(CI_BUILD)/cases > /dev/null
	diff -r -q -x faults tests/cases $(CI_BUILD)/cases
	checks/reset_xsim

ci-function-part:
	signoff run signoff/rpe_part.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_LEVEL_THREADS) --out $(CI_BUILD)/signoff/rpe_part

ci-function-top:
	signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_LEVEL_THREADS) --out $(CI_BUILD)/signoff/rpe_top

# The root gate checker reaches inside the design, so sign-off's bench leaves it out. It
# runs here on every run of the design's list and on scan_enable. Sign-off gives every
# run the specification's period, so the snapshot case also runs here with clk at the
# 1.30 GHz grade's period. GATE_RTL can name a folder that stands in for rtl/.
GATE_BUILD := $(CI_BUILD)/gates
GATE_DESIGN := designs/rpe_top.json
GATE_RTL ?= rtl
GATE_GRADE_TEST := snapshot_phase
GATE_SOURCES = $(patsubst rtl/%,$(GATE_RTL)/%,$(shell python3 -c 'import json; \
	design = json.load(open("$(GATE_DESIGN)")); print(*design["files"], *design["bench"]["files"])')) \
	tb/rpe_gate_check.sv
GATE_RUNS = python3 -c 'import json; design = json.load(open("$(GATE_DESIGN)")); \
	period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]; \
	[print(run.split()[0][len("+test="):], "+verilator+seed+1", run, "+period_ns=%s" % period) \
	for run in design["bench"]["plusargs"] + ["+test=scan_enable"]]; \
	print("$(GATE_GRADE_TEST)_1300 +verilator+seed+1 +test=$(GATE_GRADE_TEST)", \
	"+period_ns=%g" % ($(LAYOUT_PERIOD) / 1000))'

ci-gates:
	rm -rf $(GATE_BUILD)
	mkdir -p $(GATE_BUILD)
	$(call verilate,rpe_tb,$(GATE_BUILD)/obj,$(GATE_SOURCES)) > $(GATE_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(GATE_BUILD)/build.log; exit 1; }
	$(GATE_RUNS) > $(GATE_BUILD)/runs.txt
	@status=0; \
	while read -r name run; do \
		log=$(GATE_BUILD)/$$name.log; \
		if $(GATE_BUILD)/obj/bench $$run < /dev/null > $$log 2>&1 \
			&& grep -qx 'BENCH PASS' $$log && grep -q '^root gates: ' $$log; then \
			echo "$$name: pass, $$(grep -o '[0-9]* closings.*' $$log)"; \
		else \
			echo "$$name: FAIL"; \
			grep -m 4 'ERROR\|%Error\|^root gates' $$log; \
			status=1; \
		fi; \
	done < $(GATE_BUILD)/runs.txt; \
	exit $$status

# The engine is built with TAPS = 3. A short bench run at TAPS = 2 checks the other value
# that the RTL accepts, on cases that the model generates for it, and TAPS = 4 must stop
# at the fetch stage's assertion.
TAPS_BUILD := $(CI_BUILD)/taps
TAPS_RUNS := workload depth mixed
TAPS_SOURCES = $(shell python3 -c 'import json; \
	design = json.load(open("$(GATE_DESIGN)")); print(*design["files"], *design["bench"]["files"])')

ci-taps:
	rm -rf $(TAPS_BUILD)
	@for taps in 2 4; do \
		mkdir -p $(TAPS_BUILD)/$$taps; \
		cp -r rtl $(TAPS_BUILD)/$$taps/rtl; \
		sed -i 's/parameter int TAPS = 3/parameter int TAPS = '$$taps'/' $(TAPS_BUILD)/$$taps/rtl/rpe_part.sv; \
		grep -q "parameter int TAPS = $$taps" $(TAPS_BUILD)/$$taps/rtl/rpe_part.sv || exit 1; \
		python3 model/gen_cases.py --taps $$taps --out $(TAPS_BUILD)/$$taps/cases $(TAPS_RUNS) > /dev/null || exit 1; \
		$(call verilate,rpe_tb,$(TAPS_BUILD)/$$taps/obj,$(patsubst rtl/%,$(TAPS_BUILD)/$$taps/rtl/%,$(TAPS_SOURCES))) \
			> $(TAPS_BUILD)/$$taps/build.log 2>&1 || { tail -n 20 $(TAPS_BUILD)/$$taps/build.log; exit 1; }; \
	done
	@status=0; \
	for run in $(TAPS_RUNS); do \
		log=$(TAPS_BUILD)/2/$$run.log; \
		if $(TAPS_BUILD)/2/obj/bench +test=$$run +cases=$(TAPS_BUILD)/2/cases < /dev/null > $$log 2>&1 \
			&& grep -qx 'BENCH PASS' $$log; then echo "TAPS = 2, $$run: pass"; \
		else echo "TAPS = 2, $$run: FAIL"; tail -n 4 $$log; status=1; fi; \
	done; \
	log=$(TAPS_BUILD)/4/workload.log; \
	if ! $(TAPS_BUILD)/4/obj/bench +test=workload +cases=$(TAPS_BUILD)/4/cases < /dev/null > $$log 2>&1 \
		&& grep -q 'part_fetch.sv' $$log && ! grep -qx 'BENCH PASS' $$log; then \
		echo "TAPS = 4, workload: stopped at the fetch assertion"; \
	else echo "TAPS = 4, workload: FAIL, the run did not stop at the fetch assertion"; tail -n 4 $$log; status=1; fi; \
	exit $$status

ci-part: part-ci
	$(MAKE) --no-print-directory part-equiv THREADS=$(CI_LEVEL_THREADS)
	python3 checks/floorplan_check.py part $(PART_BUILD)/gplace.def
	signoff run signoff/rpe_part.toml --early $(PART_BUILD)/gplace.def \
		-j $(CI_LEVEL_THREADS) --out $(CI_BUILD)/signoff/rpe_part.early

ci-early-top: top-synth
	signoff run signoff/rpe_top.toml --early $(TOP_BUILD)/synth.v \
		-j $(CI_LEVEL_THREADS) --out $(CI_BUILD)/signoff/rpe_top.early

ci-spine: top-synth part-synth
	python3 checks/spine_latency.py --top $(TOP_BUILD)/synth.v --part $(PART_BUILD)/synth.v

# SIGN-OFF
# Every level from its sources to GDS, the sign-off of each level at both grades, the
# partition first, then the project's own checks on the routed design. It runs outside CI.
SIGNOFF_THREADS ?= 8
# SIGNOFF_RELEASE=1 in the environment applies the release bars at the specification's
# grade. The 1.30 GHz configurations keep open rows (tb/pending) and run without them.
SIGNOFF_RELEASE ?=
SPEC_SIGNOFF_FLAGS = $(if $(SIGNOFF_RELEASE),--release)

.PHONY: signoff signoff-part signoff-top signoff-part-1300 signoff-top-1300 signoff-checks
signoff: signoff-part signoff-top signoff-part-1300 signoff-top-1300 signoff-checks

signoff-part: all
	signoff run signoff/rpe_part.toml -j $(SIGNOFF_THREADS) $(SPEC_SIGNOFF_FLAGS)

signoff-top: top-all signoff-part
	signoff run signoff/rpe_top.toml -j $(SIGNOFF_THREADS) $(SPEC_SIGNOFF_FLAGS)

signoff-part-1300: all signoff-top
	signoff run signoff/rpe_part_1300.toml -j $(SIGNOFF_THREADS)

signoff-top-1300: top-all signoff-part-1300
	signoff run signoff/rpe_top_1300.toml -j $(SIGNOFF_THREADS)

# Flat timing reads the parasitics that sign-off extracted at each level, and those of the
# engine extracted whole.
signoff-checks: signoff-top signoff-top-1300 flat-extract
	checks/grade_power --self-test build/grade_power
	python3 checks/floorplan_check.py part $(PART_BUILD)/final/rpe_part.def
	python3 checks/floorplan_check.py top $(TOP_FINAL)/rpe_top.def --lef $(PART_BUILD)/views/rpe_part.lef
	python3 checks/spine_latency.py --top $(TOP_FINAL)/rpe_top.v --part $(PART_BUILD)/final/rpe_part.v
	python3 checks/scan_shift $(PART_BUILD)/final/rpe_part.v
	python3 checks/scan_shift $(TOP_FINAL)/rpe_top.v $(PART_BUILD)/final/rpe_part.v
	checks/reset_xsim
	@status=0; for grade in $(CHECK_GRADES); do \
		echo "flat timing at $${grade#*:} ps into build/flat/$${grade%%:*}"; \
		checks/flat_timing --period $${grade#*:} --work build/flat/$${grade%%:*} \
			--top $(TOP_FINAL)/rpe_top.v --part $(PART_BUILD)/final/rpe_part.v \
			--top-spef 'build/signoff/rpe_top/parasitics/{corner}.spef' \
			--part-spef 'build/signoff/rpe_part/parasitics/{corner}.spef' --flat-spef '$(FLAT_SPEF)' || status=1; \
	done; exit $$status
	@status=0; for grade in $(CHECK_GRADES); do \
		echo "idle power at $${grade#*:} ps into build/power/$${grade%%:*}"; \
		checks/idle_power --period $${grade#*:} --work build/power/$${grade%%:*} \
			--top $(TOP_FINAL)/rpe_top.v --part $(PART_BUILD)/final/rpe_part.v || status=1; \
	done; exit $$status
	@status=0; for check in crosstalk rule-spacing cdc-order track-grid; do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# Crosstalk reads the parasitics that sign-off extracted, with their couplings, at each
# level and stitched, and those of the engine extracted whole at the flat level.
# Flat, it reads the top's hand-off constraints, whose port delays name the reference
# registers of sign-off's top. Its self-tests (tripled couplings, a missing SPEF, a listed
# net planted between 90% and 100% of the inverter margin) run once, at the specification's
# period, where the partition's plain timing must pass.
#
# SPEED GRADES OF THE CHECKS
# Flat timing, idle power and the crosstalk check judge the one layout at each grade,
# GRADE:PERIOD (ps), each grade into a work folder and report of its own, build/flat/GRADE,
# build/power/GRADE and build/crosstalk/GRADE; every grade runs before a failing one stops
# make. Idle power runs the bench with clk at the grade's period. The hand-off constraints
# are written with the core period resolved, so each grade's flat sessions read a copy
# written at its own period (build/handoff/grades/GRADE), which the check holds to the
# grade; the hand-off's own files stay as make handoff writes them.
CHECK_GRADES := 1300:$(LAYOUT_PERIOD) 1188:$(SPEC_PERIOD)
GRADE_HANDOFF := $(HANDOFF_BUILD)/grades
CROSSTALK_SDCS := $(foreach grade,$(CHECK_GRADES),$(foreach mode,func shift,\
	$(GRADE_HANDOFF)/$(firstword $(subst :, ,$(grade)))/rpe_top.$(mode).sdc))
CROSSTALK_ARGS = --layout-tool $(PNR_EXE) --terms tools/crosstalk_terms.tcl \
	--plain tools/crosstalk_plain.tcl --couplings tools/crosstalk_couplings.tcl \
	--top $(TOP_FINAL)/rpe_top.v --part $(PART_BUILD)/final/rpe_part.v \
	--top-spef 'build/signoff/rpe_top/parasitics/{corner}.spef' \
	--part-spef 'build/signoff/rpe_part/parasitics/{corner}.spef' --flat-spef '$(FLAT_SPEF)' \
	--part-lib '$(PART_BUILD)/views/rpe_part_{corner}.lib' \
	--top-def $(TOP_FINAL)/rpe_top.def --part-lef $(PART_BUILD)/views/rpe_part.lef

# $(call grade_handoff_sdc,GRADE,PERIOD) writes the top's hand-off constraints of each mode
# at the grade's period, as flow/handoff.mk writes them at the layout's.
define grade_handoff_sdc
$(GRADE_HANDOFF)/$(1)/rpe_top.%.sdc: constraints/rpe_top.%.sdc $(TOP_FINAL)/rpe_top.gds \
		flow/scripts/handoff_sdc.tcl | $(HANDOFF_LOGS)
	mkdir -p $$(@D)
	CORE_PERIOD=$(2) $$(call flow_steps,$(TOP_BUILD)/work,$(TOP_CONFIG),run \
		RUN_SCRIPT=$$(abspath flow/scripts/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_rpe_top.$$*_$(1) \
		HANDOFF_SOURCE=$$(abspath $(TOP_FINAL)/rpe_top) HANDOFF_SDC=$$(abspath $$<) HANDOFF_OUT=$$(abspath $$@),\
		$$(subst CORE_PERIOD=$(CORE_PERIOD),CORE_PERIOD=$(2),$$(TOP_FLOW_VARIABLES))) \
		> $(HANDOFF_LOGS)/rpe_top.$$*.sdc.$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/rpe_top.$$*.sdc.$(1).log; exit 1; }
endef
$(foreach grade,$(CHECK_GRADES),$(eval $(call grade_handoff_sdc,$(word 1,$(subst :, ,$(grade))),$(word 2,$(subst :, ,$(grade))))))

.PHONY: crosstalk
crosstalk: $(CROSSTALK_SDCS) flat-extract
	@status=0; for grade in $(CHECK_GRADES); do \
		echo "crosstalk at $${grade#*:} ps into build/crosstalk/$${grade%%:*}"; \
		checks/crosstalk --period $${grade#*:} $(CROSSTALK_ARGS) \
			--flat-sdc '$(GRADE_HANDOFF)/'$${grade%%:*}'/rpe_top.{mode}.sdc' --work build/crosstalk/$${grade%%:*} \
			|| status=1; \
	done; \
	echo "crosstalk self-test at $(SPEC_PERIOD) ps into build/crosstalk/self_test"; \
	checks/crosstalk --self-test --period $(SPEC_PERIOD) $(CROSSTALK_ARGS) --work build/crosstalk || status=1; \
	exit $$status

# RULE SPACING
# Sign-off holds the nets under a non-default rule to the LEF's spacing only, so their own
# rule is measured here on the routed layouts. The self-test plants a wire under the rule in
# a copy of the partition's DEF.
RULE_SPACING_TOP_DEF ?= $(TOP_FINAL)/rpe_top.def
RULE_SPACING_PART_DEF ?= $(PART_BUILD)/final/rpe_part.def
RULE_SPACING_WORK := build/rule_spacing

.PHONY: rule-spacing
rule-spacing:
	mkdir -p $(RULE_SPACING_WORK)
	checks/rule_spacing --def $(RULE_SPACING_PART_DEF) --lef $(KIT_LEFS) --report $(RULE_SPACING_WORK)/rpe_part.txt
	checks/rule_spacing --def $(RULE_SPACING_TOP_DEF) --lef $(KIT_LEFS) $(TOP_PART_LEF) \
		--report $(RULE_SPACING_WORK)/rpe_top.txt
	checks/rule_spacing --def $(RULE_SPACING_PART_DEF) --lef $(KIT_LEFS) --self-test $(RULE_SPACING_WORK)/self_test

# TRACK GRID
# Every signal pin of every placement must sit on the top's track of its layer across the
# direction in which the top's wire reaches it, and no top wire or via may have a shape on
# M1 to M5 inside a partition's outline except on a pin of its own net. The partition's
# internal tracks are printed for each placement but not judged, since a mirrored
# placement cannot put them on the top's tracks. The self-test runs first, so that it runs
# whatever the layouts give.
TRACK_GRID_TOP_DEF ?= $(TOP_FINAL)/rpe_top.def
TRACK_GRID_PART_DEF ?= $(PART_BUILD)/final/rpe_part.def
TRACK_GRID_WORK := build/track_grid
track_grid = python3 checks/track_grid.py --top $(TRACK_GRID_TOP_DEF) --part $(TRACK_GRID_PART_DEF) \
	--part-lef $(TOP_PART_LEF) --kit-lef $(KIT_LEFS)

.PHONY: track-grid
track-grid:
	mkdir -p $(TRACK_GRID_WORK)
	$(track_grid) --self-test $(TRACK_GRID_WORK)/self_test
	$(track_grid) --report $(TRACK_GRID_WORK)/track_grid.txt

# ORDER OF THE LIVE FLAG AND THE ACKNOWLEDGE
# The fabric side takes a changed acknowledge as a snapshot's end only while it sees the
# live flag, and the flag falls a clk cycle before the acknowledge is cleared in a core
# reset. The session gives each one's arrival at the fabric's synchronizer and the margin
# by which the flag's fall arrives first, flat on the parasitics that sign-off extracted
# at each level, with the top's hand-off constraints as in the crosstalk check.
CDC_ORDER_WORK := build/cdc_order
CDC_ORDER_TOP_SPEF ?= build/signoff/rpe_top/parasitics
CDC_ORDER_PART_SPEF ?= build/signoff/rpe_part/parasitics

.PHONY: cdc-order
cdc-order: $(TOP_FINAL)/rpe_top.gds
	@$(MAKE) --no-print-directory $(TOP_HANDOFF)/rpe_top.func.sdc
	@mkdir -p $(CDC_ORDER_WORK)
	@for corner in SS FF; do \
		log=$(CDC_ORDER_WORK)/cdc_order_$$corner.txt; \
		CHECKS_DIR=checks XT_LEVEL=flat XT_MODE=func XT_CORNER=$$corner XT_SDC=$(TOP_HANDOFF)/rpe_top.func.sdc \
		XT_TOP_NETLIST=$(TOP_FINAL)/rpe_top.v XT_PART_NETLIST=$(PART_FINAL)/rpe_part.v XT_PART_LIB= \
		XT_TOP_SPEF=$(CDC_ORDER_TOP_SPEF)/$$corner.spef XT_PART_SPEF=$(CDC_ORDER_PART_SPEF)/$$corner.spef \
		$(PNR_EXE) -no_splash -threads 4 -exit flow/analyses/cdc_order.tcl > $$log 2>&1 \
		&& grep -q "^CDC $$corner DONE" $$log \
		|| { echo "CDC: the order session at $$corner failed, see $$log"; tail -n 20 $$log; exit 1; }; \
		grep '^CDC' $$log; done
