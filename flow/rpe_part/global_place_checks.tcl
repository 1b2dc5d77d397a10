# SPARE CELLS
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# Buffers added at the ports and the spare cells get their supplies here.
global_connect
set ::env(POWER_GRID_CHECK_ARGS) -floorplanning
source $::env(FLOW_SCRIPTS)/check_macros.tcl
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
source $::env(FLOW_SCRIPTS)/check_timing_setup.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
