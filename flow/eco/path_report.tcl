source [file join $::env(CHECKS_DIR) flat_design.tcl]

# PATCHED PATHS
# The worst path through each gate of the patch, setup at the slow corner and hold at
# the fast one.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
foreach pin {spare_ahb_nor2/Y spare_ahb_nor2_1/Y spare_ahb_nand2/Y spare_ahb_inv/Y spare_ahb_oai22/Y} {
  set paths [find_timing_paths -path_delay $delay -through [get_pins $pin] -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed path through $pin"
  }
  set path [lindex $paths 0]
  puts [format "ECO %s %s %-20s slack %.1f ps from %s" $corner $check $pin [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
foreach pin {spare_ahb_nor2/Y spare_ahb_oai22/Y} {
  report_checks -path_delay $delay -through [get_pins $pin] -format full_clock_expanded -digits 1
}
puts "ECO DONE"
