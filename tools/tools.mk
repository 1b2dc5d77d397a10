# TEAM TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)
SIM_VERSION := $(shell $(POPPY) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# SYNTHESIS
# $(call synthesize,TOP,RTL,SDC,OUT,MACROS) builds OUT/synth.v with its stages and hints.
# MACROS are kit macros by name or Liberty views by path, read after the cells.
synthesize = SYNTH_TOP=$(1) SYNTH_RTL='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_MACROS='$(5)' \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) \
	$(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -n 30 $(4)/synth.log; exit 1; }

# LAYOUT
# The layout flow runs its steps in this program, which reads OpenROAD's scripts.
PNR_EXE := $(shell command -v $(LAYPNR))

# Each level's own settings of the layout program, sourced ahead of global placement.
PNR_TERMS := tools/crosstalk_terms.tcl
PNR_PART_HOOKS := tools/part_layout.tcl $(PNR_TERMS)
PNR_PART_VARIABLES := PRE_GLOBAL_PLACE_TCL=$(abspath tools/part_layout.tcl)
# At the top, global routing's repair runs without the crosstalk terms, around the flow's
# own hooks of that stage.
PNR_TOP_HOOKS := tools/top_layout.tcl tools/top_global_route.tcl tools/top_global_route_end.tcl $(PNR_TERMS)
PNR_TOP_VARIABLES := PRE_GLOBAL_PLACE_TCL=$(abspath tools/top_layout.tcl) \
	PRE_GLOBAL_ROUTE_TCL=$(abspath tools/top_global_route.tcl) \
	POST_GLOBAL_ROUTE_TCL=$(abspath tools/top_global_route_end.tcl)

# SIMULATION AND EQUIVALENCE
SIM_THREADS ?= 2
simulate = $(POPPY) sim --threads $(SIM_THREADS) --seed $(2) $(1)
prove = $(EQCHECK) --config $(1)

# $(call verilate,TOP,DIR,FILES) builds the two-state bench DIR/bench in Verilator's manner.
VERILATE_THREADS ?= 4
verilate = $(POPPY) verilate --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j $(VERILATE_THREADS) --top-module $(1) --Mdir $(2) -o bench $(3)
