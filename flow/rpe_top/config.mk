export DESIGN_NAME = rpe_top
export DESIGN_NICKNAME = rpe_top
export PLATFORM = asap7

export TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_SCRIPTS = $(abspath $(TOP_FLOW)/../scripts)

# LIBRARIES
# The partitions are timed by their own views, one for each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)
export GDS_ALLOW_EMPTY = fakeram.*

# CONSTRAINTS
export SDC_FILE = $(TOP_SDC)
export SDC_CHECK_FILES = $(TOP_SHIFT_SDC) $(TOP_SDC)
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/check_sdc_names.tcl
export ASYNC_INPUTS = rst_n

# FLOORPLAN
export PARTITION_MASTER = rpe_part
export PARTITION_PLACES = u_part0 R0 u_part1 MY u_part2 MX u_part3 R180
export PARTITION_PORT_LAYER = M4
export SPINE_WIDTH = 22
export MIDDLE_CHANNEL = 12
export OUTLINE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ORIENT = $(PARTITION_PLACES)
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CENTER
export ROOT_GATE_CELLS = u_gate_*
export ROOT_GATE_COUNT = 5
export STATION_CELLS = *u_station*
# The spine keeps 18 um of rows between the partitions' row halos.
export CENTER_WIDTH = 16.2
export POST_TAPCELL_TCL = $(TOP_FLOW)/center.tcl

# OUTPUT STAGE
# The output stage's registers stand across the spine, 65 um north of the interleaver's
# pins. At the middle of the south half (103 um) the FIFO's read paths kept 80 ps with
# crosstalk at 1.30 GHz, while the port paths from out_ready and to out_data, which cross
# that distance inside 349 ps, failed. Here the two families come out about even.
export OUTPUT_CELLS = u_output.*
export OUTPUT_ROW_Y = 64.8
# The control registers, whose next-state gates the routed repair moves beside them.
export OUTPUT_CONTROL_CELLS = u_output.valid_q* u_output.skid_valid_q*

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/floorplan_checks.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/supply_rc.tcl

# PINS
export PORT_EDGES = north {clk rst_n src_*} south {out_*} west {hclk hresetn ahb_*} \
    east {scan_en test_mode scan_in* scan_out*}
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_EXCLUDE = *meta_q*
export CLOCK_GATE_TEST_PORT = scan_en
export SCAN_CHAIN_CLOCKS = clk 3 hclk 1
export SCAN_FIRST_CHAIN = 16
# Chains 0 to 15 run through the partitions. Their lengths come from the partition's
# chain report, and each takes a share of the top's clk flops behind its partition's
# scan_out pin, which leaves the partitions' scan_in pins on their ports as in the RTL.
export SCAN_BLOCK_CHAINS = $(PART_SCAN_CHAINS)
export SCAN_BLOCK_CLOCK_PIN = clk
export SCAN_BAND = 10.8
export SCAN_ORDER = clock

# SPINE
# Spine nets that span at least SPINE_NET_SPAN um keep to the bus plan's layers.
export SPINE_NET_SPAN = 30
export SPINE_BROADCAST_LAYERS = M6-M7
export SPINE_RETURN_LAYERS = M4-M5

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_checks.tcl
# The placement repair also sees the scan enable nets, which both modes hold constant.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_enable_slew.tcl
export KEPT_CELLS = u_reset.u_bypass.u_cell
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_report.tcl

# SPARE CELLS
# Clusters of this mix are added after global placement, about 1% of the cells. One stands
# beside each module where software-visible changes land, on that module's clock, and the
# rest are spread along the spine. The middle channel's wings are kept for wires. The spare
# flops on clk hang on the spine's root gate, which also clocks the gather and counters, so
# they stop in idle with the registers around them.
export SPARE_CELLS = NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 \
	AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_SHARE = 1.0
export SPARE_CLOCK = u_gate_spine.u_icg/GCLK
export SPARE_NEAR = u_ahb hclk u_counters u_gate_spine.u_icg/GCLK u_output u_gate_spine.u_icg/GCLK

# CLOCK TREE
# The trunk and the center buffer are made in the hook ahead of the tree, and every
# register of the top hangs on the balanced tree below them, since the port budgets count
# from the mean arrival. Timing is repaired in the hook after the tree, once the port
# delays have been read again against it. The port registers are reported apart.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -apply_ndr none
export CLOCK_ENTRY_CELL = BUFx16f_ASAP7_75t_L
export SOURCE_INPUTS = src_valid src_data[*]
export SOURCE_OUTPUTS = src_ready
export OUTPUT_INPUTS = out_ready
export OUTPUT_OUTPUTS = out_valid out_data[*]
# Crosstalk is in the repair's own timing, so the margin leaves it out.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# GLOBAL ROUTE
# Clock nets, test control nets, reset trees and spine trunks of 20 um and more are routed
# at twice the least spacing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_rules.tcl
export RULE_MIN_SPAN = 20
export RULE_TEST_PORTS = test_mode
export RULE_RESET_PORTS = hresetn
export RULE_RESET_CELLS = u_reset.core_rst_n* u_reset.part_rst_n* u_reset.u_bypass.u_cell
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_report.tcl

# DETAILED ROUTE
# ASAP7 has no antenna rules, so antenna repair finds nothing to do here.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_report.tcl

# ECO
# The routed database is repaired where an extracted slack is under these margins (ps).
# Setup with crosstalk on the gather's read multiplexers reads 14 to 17 ps better on the
# stage's own database and extraction than the crosstalk check reads on sign-off's, and
# the check must give 25 ps, so the setup pass, which only sizes cells, keeps 45 ps.
export ECO_SETUP_MARGIN = 45
export ECO_HOLD_MARGIN = 5
# The last hold pass mends hold that the setup pass's resizing took below zero. At the
# margin of 5 ps it took one endpoint at 4.7 ps as a miss and inserted 72 hold buffers,
# one of them 51 ps at SS on the top's worst path with crosstalk, from src_valid, where
# the crosstalk check then read 45 ps of hold with the terms at FF.
export ECO_FINAL_HOLD_MARGIN = 2
# The control hold pass repairs the output stage's control registers with this hold
# uncertainty (ps) in place of the clocks' 8 ps, for what the crosstalk check on sign-off's
# extraction and in shift mode may read below this stage's own reading. At 16 ps the skid
# register took three buffers in series and read -7.0 ps of setup with the crosstalk terms
# at the top at 1.30 GHz, with at least +14.6 ps of hold with them (run record r35).
export ECO_CONTROL_HOLD_UNCERTAINTY = 14
# The output register's data bits, whose port paths from out_ready the control hold pass
# repairs to ECO_DATA_HOLD_MARGIN (ps) of hold at FF, one buffer for each
# ECO_DATA_SETUP_FLOOR (ps) of setup at SS that the register keeps. A buffer at a data
# register's D pin costs about 16 ps at SS, and the net into the pin carries about 22 ps
# of crosstalk terms whatever drives it. At 16 ps of margin and 25 ps a buffer, the twelve
# registers so repaired read -7.3 to -1.8 ps of setup with the terms at the top at
# 1.30 GHz (run record r35).
export OUTPUT_DATA_CELLS = u_output.out_data*
export ECO_DATA_HOLD_MARGIN = 10
export ECO_DATA_SETUP_FLOOR = 45
# The trim pass takes hold buffers off paths under ECO_TRIM_SETUP of setup at SS where
# hold at FF keeps ECO_TRIM_HOLD after twice the buffer's delay (ps).
export ECO_TRIM_SETUP = 30
export ECO_TRIM_HOLD = 15
# The trees whose drivers the setup pass strengthens against coupled noise.
export NOISE_TREE_PORTS = scan_en test_mode hresetn

# FINAL
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
