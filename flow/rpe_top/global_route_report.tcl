source $::env(FLOW_SCRIPTS)/global_route_report.tcl
source $::env(TOP_FLOW)/clock_report.tcl
clock_report $::env(REPORTS_DIR)/global_route_report.txt
