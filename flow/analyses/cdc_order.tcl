# Arrival of the core's live flag and snapshot acknowledge at the first stage of the
# fabric's synchronizer, from the same clk edge. The acknowledge changes a cycle after the
# flag falls, so the fabric side sees the fall first while the acknowledge's arrival is
# less than a clk period earlier than the flag's.
set spef_top $::env(XT_TOP_SPEF)
set spef_part $::env(XT_PART_SPEF)
set spef_options {-keep_capacitive_coupling}
source [file join $::env(CHECKS_DIR) crosstalk_design.tcl]

set period [get_property [get_clocks clk] period]
foreach {name from to} {live u_cdc.core_live* {u_cdc.u_sync_fabric.meta_q[2]*}
                        acknowledge u_cdc.snapshot_ack* {u_cdc.u_sync_fabric.meta_q[1]*}} {
  set ends [get_pins -of_objects [get_cells $to] -filter "direction==input"]
  set paths [find_timing_paths -from [get_cells $from] -to $ends -path_delay max -unconstrained \
    -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no path from $from to $to"
  }
  set arrival($name) [get_property [lindex $paths 0] arrival]
  set capture($name) [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "CDC %s %s arrival %.1f ps at %s" $corner $name $arrival($name) $capture($name)]
}
set clocks [lsort -unique [lmap pin [list $capture(live) $capture(acknowledge)] {
  get_full_name [get_nets -of_objects [get_pins [regsub {/D$} $pin /CLK]]]}]]
puts [format "CDC %s capture clock nets %s" $corner $clocks]
puts [format "CDC %s order margin %.1f ps" $corner [expr {$period + $arrival(acknowledge) - $arrival(live)}]]
if {$period + $arrival(acknowledge) - $arrival(live) <= 0} {
  puts "CDC $corner FAIL: the acknowledge can reach the synchronizer before the live flag's fall"
} else {
  puts "CDC $corner DONE"
}
