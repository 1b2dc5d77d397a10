set spef_top $::env(XT_TOP_SPEF)
set spef_part $::env(XT_PART_SPEF)
set spef_options {-keep_capacitive_coupling}
source [file join $::env(CHECKS_DIR) crosstalk_design.tcl]

# PATCHED PATHS
# The worst path through each gate of the patch, setup at the slow corner and hold at
# the fast one, without the crosstalk terms, with them, and without them again.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set pins $::env(ECO_PATH_PINS)

proc worst_through {pin} {
  set paths [find_timing_paths -path_delay $::delay -through [get_pins $pin] -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed path through $pin"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

foreach pin $pins {
  set plain($pin) [worst_through $pin]
}
source $::env(XT_TERMS)
foreach pin $pins {
  set terms($pin) [worst_through $pin]
}
foreach pin $pins {
  report_checks -path_delay $delay -through [get_pins $pin] -format full_clock_expanded -digits 1 \
    -fields {net cap slew}
}
source $::env(XT_PLAIN)
foreach pin $pins {
  set again [lindex [worst_through $pin] 0]
  if {abs($again - [lindex $plain($pin) 0]) > 0.01} {
    error "$pin: $check slack without the terms is $again after them, [lindex $plain($pin) 0] before"
  }
}

foreach pin $pins {
  lassign $plain($pin) plain_slack plain_start plain_end
  lassign $terms($pin) terms_slack terms_start terms_end
  puts [format "ECO %s %s %-22s plain %7.1f ps terms %7.1f ps from %s to %s" $corner $check $pin \
    $plain_slack $terms_slack $terms_start $terms_end]
}
puts "ECO DONE"
