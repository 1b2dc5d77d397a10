# LATE SIDE
# Every coupling counts twice to ground for setup and not at all for hold, as if each
# neighbour switched against the victim, or with it, at the same instant. OpenSTA gave
# the same slack for every coupling factor above 0, so the late side reads copies of
# the SPEF files with each coupling capacitance doubled, at a factor of 1.
set spef_top $::env(XT_BOUND_TOP_SPEF)
set spef_part $::env(XT_BOUND_PART_SPEF)
set spef_options {-coupling_reduction_factor 1}
source [file join [file dirname [info script]] crosstalk_design.tcl]
if {$corner eq "SS"} {
  puts [format "XT bound setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  report_checks -path_delay max -group_path_count 1 -digits 1
}

# EARLY SIDE
read_parasitics $::env(XT_TOP_SPEF) $::env(XT_PART_SPEF) -coupling_reduction_factor 0
puts [format "XT bound hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 1 -digits 1
puts "XT DONE"
