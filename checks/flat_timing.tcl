source [file join [file dirname [info script]] flat_design.tcl]

# SLACK
set boundary [get_pins -of_objects $partitions]
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
foreach delay $checks {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack_cmd $delay]
  set crossing [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
  set crossing_slack none
  foreach path $crossing {
    set slack [get_property $path slack]
    if {$crossing_slack eq "none" || $slack < $crossing_slack} {
      set crossing_slack [format %.1f $slack]
    }
  }
  puts [format "FLAT %s %s %s worst %.1f crossing %s" $::env(FLAT_MODE) $corner $check \
    [sta::time_sta_ui $worst] $crossing_slack]
}

# UNCLOCKED AND UNCONSTRAINED
# A register that no clock reaches drops out of every slack above without a trace, so
# such endpoints are counted and fail the check.
# The reset synchronizer's first stage is timed by the set_max_delay from rst_n alone,
# which OpenSTA does not count as a constraint, so an endpoint that only rst_n reaches is
# left out of the count.
set unconstrained 0
set static 0
set bounded {}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
puts [join [lrange [split $text "\n"] 0 20] "\n"]
foreach line [split $text "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set starts [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]]
    if {$starts eq {rst_n}} {
      lappend bounded $name
      continue
    }
    # With the test controls left free in shift mode, their own fan-out has no input
    # delay. They are static throughout shift, so such endpoints are only counted.
    set others [lmap start $starts {expr {$start in {scan_en test_mode rst_n} ? [continue] : $start}}]
    if {$::env(FLAT_MODE) eq "shift" && [llength $starts] && ![llength $others]} {
      incr static
      continue
    }
  }
  incr unconstrained
}
if {$static} {
  puts "reached from the static test controls alone: $static endpoints"
}
if {[llength $bounded]} {
  puts "bounded by set_max_delay from rst_n alone: [join $bounded { }]"
}
puts [format "FLAT %s %s unconstrained %d" $::env(FLAT_MODE) $corner $unconstrained]

# PATHS
foreach delay $checks {
  report_checks -path_delay $delay -group_path_count 1 -digits 1
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1 -digits 1
}
puts "FLAT DONE"
