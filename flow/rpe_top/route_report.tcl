source $::env(FLOW_SCRIPTS)/route_report.tcl
source $::env(TOP_FLOW)/clock_report.tcl
clock_report $::env(REPORTS_DIR)/route_report.txt
