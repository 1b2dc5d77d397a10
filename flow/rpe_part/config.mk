export DESIGN_NAME = rpe_part
export DESIGN_NICKNAME = rpe_part
export PLATFORM = asap7

PART_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_SCRIPTS = $(abspath $(PART_FLOW)/../scripts)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# CONSTRAINTS
export SDC_FILE = $(PART_SDC)
export SDC_CHECK_FILES = $(PART_SDC) $(PART_SHIFT_SDC)
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/check_sdc_names.tcl

# FLOORPLAN
export START_UTILIZATION = 0.53
export OUTLINE_ASPECT = 2.5
export PRE_FLOORPLAN_TCL = $(PART_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(PART_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# MACROS
export MACRO_MASTER = fakeram_256x64
export MACRO_ORIENT = MY
export DEPTH_BANKS = u_depth_*
export COLOR_BANKS = u_color[0-9]*
# The channel's wires leave east on M2 and M4 through the gaps between the SRAMs. Gaps of
# 5.52 um overflowed in global routing by a track or two, so they are one 2.16 um step
# wider, which puts the lowest SRAMs on the south edge of the core. The channel keeps over
# 14 um of rows between the halos, as shorter rows get no taps.
export MACRO_GAP = 7.68
export MACRO_CHANNEL = 19.44
# The placer keeps out of the inner gaps, their east mouths and the SRAM corners beside them.
export MACRO_GAP_MOUTH = 4.16
export MACRO_GAP_CORNER = 2.16
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(PART_FLOW)/macros.tcl

# POWER GRID
export PDN_TCL = $(PART_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PART_FLOW)/floorplan_checks.tcl

# SCAN
export SCAN_CHAINS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_EXCLUDE = *meta_q*
export SCAN_BAND = 10
export SCAN_ORDER = clock
export CLOCK_GATE_TEST_PORT = scan_en

# PLACEMENT
# Repair keeps 5% of every slew limit in hand. Without it the scan enable reached two
# flops at 0.325 ns at SS in sign-off, over the 0.32 ns limit, after the flow had met it.
export SLEW_MARGIN = 5
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/global_place_checks.tcl
# The placement repair also sees the scan enable nets, which both modes hold constant.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_enable_slew.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW)/place_report.tcl

# SPARE CELLS
# Clusters of this mix are added after global placement, about 1% of the cells, spread
# over the rows outside the SRAMs and their gap keep-outs.
export SPARE_CELLS = NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 \
	AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_SHARE = 1.0
export SPARE_CLOCK = clk

# CLOCK TREE
# The tree is built alone, and timing is repaired in the hook once the port delays have
# been read again against the built tree.
export PRE_CTS_TCL = $(PART_FLOW)/cts_setup.tcl
export POST_CTS_TCL = $(PART_FLOW)/cts_repair.tcl
# The SRAMs are clocked from two levels above the register leaves, about 40 ps ahead of
# the flops that feed them, against the 50 ps of hold on their inputs.
export SRAM_CLOCK_LIFT = 2
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers took about 40 ps off the insertion delay of a tree of RVT ones.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
	BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The flat timing of the top reads hold inside the partition a few ps worse than the
# partition alone. Crosstalk is in the repair's own timing, so the margin leaves it out.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 45

# GLOBAL ROUTE
# Clock and test control nets of 20 um and more are routed at twice the least spacing,
# and the return pins are driven at drive four.
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/route_rules.tcl
export RULE_MIN_SPAN = 20
export RULE_TEST_PORTS = scan_en test_mode
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_report.tcl

# DETAILED ROUTE
# ASAP7 has no antenna rules, so antenna repair finds nothing to do here.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_report.tcl
export POST_FILLCELL_TCL = $(PART_FLOW)/fill_report.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(PART_FLOW)/final_report.tcl
