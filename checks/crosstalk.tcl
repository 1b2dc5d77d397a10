set spef_top $::env(XT_TOP_SPEF)
set spef_part $::env(XT_PART_SPEF)
set spef_options {-keep_capacitive_coupling}
source [file join [file dirname [info script]] crosstalk_design.tcl]
set count $::env(XT_PATHS)
set victim_paths $::env(XT_VICTIM_PATHS)

proc worst {delay} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  if {abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

proc check_name {delay} {
  return [expr {$delay eq "max" ? "setup" : "hold"}]
}

# PLAIN
foreach delay $checks {
  puts "XT plain [check_name $delay] [worst $delay]"
}

# UNCONSTRAINED
# As in the flat timing: endpoints that only rst_n reaches are bounded by its
# set_max_delay, and in shift mode those that only the free test controls reach are
# static.
set unconstrained 0
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
foreach line [split $text "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  # The layout program also lists input ports. Those that drive nothing are only named.
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      puts "XT unused input $name"
      continue
    }
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set starts [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]]
    if {$starts eq {rst_n}} continue
    set others [lmap start $starts {expr {$start in {scan_en test_mode rst_n} ? [continue] : $start}}]
    if {$mode eq "shift" && [llength $starts] && ![llength $others]} continue
  }
  puts "XT unconstrained endpoint $name"
  incr unconstrained
}
puts "XT unconstrained $unconstrained"

# CROSSTALK TERMS
source $::env(XT_TERMS)
foreach delay $checks {
  puts "XT terms [check_name $delay] [worst $delay]"
}

proc direction {path_point} {
  return [expr {[string index [lindex [$path_point tag] 2] 0] eq "^" ? "rise" : "fall"}]
}

# One path, the clocks expanded: launch points up to the data arrival, capture points
# after it, and the slack.
proc timed_path {delay through} {
  with_output_to_variable text {
    report_checks -path_delay $delay {*}$through -group_path_count 1 -format full_clock_expanded \
      -fields {input_pins} -digits 3
  }
  set launch {}
  set capture {}
  set side launch
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \(} $line -> step arrival pin]} {
      lappend $side [list $pin $arrival]
    } elseif {[regexp {data arrival time} $line]} {
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      return [list $launch $capture $slack]
    }
  }
  return {}
}

proc driver_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [list port [get_full_name [get_nets -quiet -of_objects [get_ports $name]]]]
  }
  return [list [get_property [get_cells -of_objects $pin] ref_name] [get_full_name [get_nets -of_objects $pin]]]
}

# A stage is a net with its driving arc, from the driver's input (or the start of the
# list) to the next load on the path.
proc stages {terms plain} {
  set rows {}
  for {set point 0} {$point < [llength $terms] - 1} {incr point} {
    set name [lindex $terms $point 0]
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] ne "output"} continue
    set from $point
    if {$point > 0 && [get_pins -quiet [lindex $terms [expr {$point - 1}] 0]] ne ""} {
      set from [expr {$point - 1}]
    }
    set to [expr {$point + 1}]
    set with [expr {[lindex $terms $to 1] - [lindex $terms $from 1]}]
    set without [expr {[lindex $plain $to 1] - [lindex $plain $from 1]}]
    lassign [driver_of $name] cell net
    lappend rows [list $point $net $cell $without [expr {$with - $without}]]
  }
  return $rows
}

# Each path keeps its pins and edges with the terms, so that the same path can be
# timed again without them.
set recorded {}
foreach delay $checks {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ends [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  set index 0
  foreach entry [lrange $ends 0 [expr {$count - 1}]] {
    set points [get_property [lindex $entry 1] points]
    set through {}
    foreach point [lrange $points 0 end-1] {
      lappend through -[direction $point]_through [get_property $point pin]
    }
    set last [lindex $points end]
    lappend through -[direction $last]_to [get_property $last pin]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set timed [timed_path $delay $through]
    if {$timed eq ""} {
      puts "XT lost [check_name $delay] $index: not found again with the terms"
    } else {
      lappend recorded [list $delay $index $start [get_full_name [get_property $last pin]] $through $timed]
    }
    incr index
  }
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -digits 1 -fields {net cap slew}
}

# WITHOUT THE TERMS
source $::env(XT_PLAIN)
foreach delay $checks {
  puts "XT again [check_name $delay] [worst $delay]"
}

# Stages of the launching clock and the data path count against setup where they grow
# and against hold where they shrink. The capturing clock counts the other way round.
set victims {}
set stage_nets {}
foreach entry $recorded {
  lassign $entry delay index start end through timed
  lassign $timed launch capture slack
  set again [timed_path $delay $through]
  lassign $again launch_plain capture_plain slack_plain
  if {$again eq "" || [lmap point $launch {lindex $point 0}] ne [lmap point $launch_plain {lindex $point 0}]
      || [lmap point $capture {lindex $point 0}] ne [lmap point $capture_plain {lindex $point 0}]} {
    puts "XT lost [check_name $delay] $index: not the same pins without the terms"
    continue
  }
  set first [lsearch -exact -index 0 $launch $start]
  if {$first < 0} {
    puts "XT lost [check_name $delay] $index: no start $start in the report"
    continue
  }
  set launch_delta [expr {[lindex $launch $first 1] - [lindex $launch_plain $first 1]}]
  set arrival [expr {[lindex $launch end 1] - [lindex $launch_plain end 1]}]
  set capture_share [expr {$slack - $slack_plain + ($delay eq "max" ? $arrival : -$arrival)}]
  puts [format "XT path %s %d %.3f %.3f %.3f %.3f %s" [check_name $delay] $index $slack $slack_plain \
    $launch_delta $capture_share $end]
  set sign [expr {$delay eq "max" ? 1 : -1}]
  set harmful {}
  foreach row [stages $launch $launch_plain] {
    lassign $row point net cell without delta
    dict set stage_nets $net 1
    set part [expr {$point < $first ? "launch" : "data"}]
    puts [format "XT stage %s %d %s %s %s %.3f %.3f" [check_name $delay] $index $part $net $cell $without $delta]
    lappend harmful [list $net [expr {$sign * $delta}]]
  }
  foreach row [stages $capture $capture_plain] {
    lassign $row point net cell without delta
    dict set stage_nets $net 1
    puts [format "XT stage %s %d capture %s %s %.3f %.3f" [check_name $delay] $index $net $cell $without $delta]
    lappend harmful [list $net [expr {-$sign * $delta}]]
  }
  if {$index < $victim_paths} {
    foreach stage [lrange [lsort -real -decreasing -index 1 $harmful] 0 2] {
      if {[lindex $stage 1] > 0.05} {
        lappend victims [lindex $stage 0]
      }
    }
  }
}

# VICTIMS AND AGGRESSORS
proc clock_nets {} {
  set nets {}
  set queue {}
  foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} continue
    dict set nets $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if {$cell eq ""} continue
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
          set upstream [get_nets -quiet -of_objects $input]
          if {$upstream ne ""} {
            lappend queue $upstream
          }
        }
      }
    }
  }
  return $nets
}
set clocks [clock_nets]
puts "XT clock nets [dict size $clocks]"

proc net_kind {name} {
  set clock [dict exists $::clocks $name]
  set sram 0
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set sram 1
        break
      }
    }
  }
  return "clock $clock sram $sram"
}

foreach net [dict keys $stage_nets] {
  puts "XT kind $net [net_kind $net]"
}

source $::env(XT_COUPLINGS)
foreach victim [lsort -unique $victims] {
  set text [net_couplings $victim]
  set aggressors {}
  foreach line [split $text "\n"] {
    if {[regexp {^  (\S+) ([0-9.eE+-]+)$} $line -> other value]} {
      lappend aggressors [list $other $value]
    } elseif {[regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+)} $line -> name total coupled]} {
      puts "XT victim $name total $total coupled $coupled [net_kind $name]"
    }
  }
  if {![regexp {^Net } $text]} {
    puts "XT victim $victim total 0 coupled 0 [net_kind $victim]"
  }
  foreach aggressor [lrange [lsort -real -decreasing -index 1 $aggressors] 0 4] {
    lassign $aggressor other value
    puts "XT aggressor $victim $other $value [net_kind $other]"
  }
}
puts "XT DONE"
