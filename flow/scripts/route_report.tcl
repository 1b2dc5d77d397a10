source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/markers.tcl
set violations [count_markers $::env(REPORTS_DIR)/5_route_drc.rpt]

estimate_parasitics -global_routing
stage_report route
set report [open $::env(REPORTS_DIR)/route_report.txt a]
puts $report "router violations    $violations"
close $report
