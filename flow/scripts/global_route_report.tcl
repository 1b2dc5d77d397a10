source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/markers.tcl
stage_report global_route

# OVERFLOW
# Every entry of the last congestion report is a cell of the routing grid with more wires
# than its derated tracks. The router writes no report where it leaves no congestion.
set overflow 0
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $congestion]} {
    set overflow [count_markers $congestion]
}
set report [open $::env(REPORTS_DIR)/global_route_report.txt a]
puts $report "overflow cells       $overflow"
close $report
write_def $::env(RESULTS_DIR)/5_1_grt.def
