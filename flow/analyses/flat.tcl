source [file normalize [file join [file dirname [info script]] ../../checks/flat_design.tcl]]

# Parasitics of another layout leave drivers partly annotated and skew every figure below.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "the parasitics do not fit the netlists: [string trim $annotation]"
}
set partitions {u_part0 u_part1 u_part2 u_part3}

proc mean_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc print_group {name values} {
    if {![llength $values]} {
        error "clock group $name has no arrival"
    }
    set values [lsort -real $values]
    puts [format "CLOCK {%s} %d %.1f %.1f %.1f" $name [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# CLOCK BRANCHES
# A sink's branch is found by walking up its clock net to a root gate, the center buffer
# or a clock port. Nets already walked keep their answer.
proc clock_branch {pin} {
    set net [get_nets -of_objects $pin]
    set walked {}
    set branch undriven
    while {$net ne ""} {
        set name [get_full_name $net]
        if {[info exists ::branch_of($name)]} {
            set branch $::branch_of($name)
            break
        }
        lappend walked $name
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} {
            set branch [get_full_name [lindex $port 0]]
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[string match u_gate_* $cell]} {
            set branch [lindex [split $cell .] 0]
            break
        }
        if {[string match clk_center* $cell]} {
            set branch center
            break
        }
        set input [get_pins -quiet [string map {[ \\[ ] \\]} $cell]/A]
        if {$input eq ""} {
            set input [get_pins -quiet [string map {[ \\[ ] \\]} $cell]/CLK]
        }
        if {$input eq ""} {
            break
        }
        set net [get_nets -of_objects $input]
    }
    foreach name $walked {
        set ::branch_of($name) $branch
    }
    return $branch
}

proc port_registers {ports} {
    set names {}
    foreach cell [concat [get_fanout -from [get_ports $ports] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

# CLOCK SINKS
set source [port_registers {src_valid src_data[*] src_ready}]
set output [port_registers {out_ready out_valid out_data[*]}]
set groups [dict create]
set root_of [dict create]
foreach partition $partitions {
    set roots [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input"]
    if {[llength $roots] != 1} {
        error "$partition/clk reaches [llength $roots] cells, expected the tree's root buffer"
    }
    dict set root_of $partition [mean_arrival $roots]
    dict lappend groups "partition clk pins" [dict get $root_of $partition]
}
set engine {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [mean_arrival $pin]
    if {$arrival eq ""} {
        error "no clock arrival at $name"
    }
    set partition [lindex [split $name /] 0]
    if {[dict exists $root_of $partition]} {
        dict lappend groups "$partition registers" [expr {$arrival - [dict get $root_of $partition]}]
        lappend engine $arrival
        continue
    }
    set cell [join [lrange [split $name /] 0 end-1] /]
    if {[dict exists $source $cell]} {
        set group "source registers"
    } elseif {[dict exists $output $cell]} {
        set group "output registers"
    } else {
        set group [clock_branch $pin]
        switch -glob $group {
            center { set group ungated }
            u_gate_spine { set group spine }
            u_gate_part* { set group "stray on $group" }
        }
    }
    dict lappend groups $group $arrival
    if {$group ne "hclk"} {
        lappend engine $arrival
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set name [get_full_name $cell]
    set partition [lindex [split $name /] 0]
    set arrival [mean_arrival [get_pins [string map {[ \\[ ] \\]} $name]/clk]]
    if {$arrival eq "" || ![dict exists $root_of $partition]} {
        error "no clock arrival at the SRAM $name"
    }
    dict lappend groups "$partition SRAMs" [expr {$arrival - [dict get $root_of $partition]}]
    lappend engine $arrival
}
dict for {group values} $groups {
    print_group $group $values
}
print_group "every clk sink" $engine

# ROOT GATES
foreach cell [get_cells {u_gate_* clk_center*}] {
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    puts [format "GATE %s %.1f" $name [mean_arrival $pin]]
}

# SPINE CROSSINGS
# Each segment is timed from register to register. Scan inputs are left out, because a
# chain's next flop is no part of the crossing. A search frees the paths of the one before
# it, so only pins and slacks are kept from one search to the next.
proc data_nets {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set nets {}
    foreach pin [[$path_end path] pins] {
        foreach net [get_nets -quiet -of_objects $pin] {
            set name [get_full_name $net]
            if {[string first / $name] < 0} {
                dict set nets $name 1
            }
        }
        if {[get_full_name $pin] eq $start} {
            break
        }
    }
    return [dict keys $nets]
}

proc keep_worst {variable slack start end} {
    upvar #0 $variable worst
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end]
    }
}

proc report_worst {worst delay} {
    lassign $worst slack start end
    report_checks -from [get_cells -of_objects $start] -to $end -path_delay $delay -digits 1
}

proc segment {name delay arguments} {
    set worst ""
    set ends {}
    set nets {}
    foreach path_end [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 2000 \
        -endpoint_path_count 1] {
        set end [get_property $path_end endpoint]
        if {[get_property $end lib_pin_name] eq "SI"} {
            continue
        }
        lappend ends $end
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $path_end startpoint] $end]
        }
        foreach net [data_nets $path_end] {
            dict set nets $net 1
        }
    }
    if {![llength $ends]} {
        error "no timed path in the segment $name"
    }
    lassign $worst slack start end
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "SEGMENT {%s} %s %d %.2f %s %s" $name $check [llength $ends] $slack \
        [get_full_name $start] [get_full_name $end]]
    if {$delay eq "max"} {
        puts $::net_list "$name\t[join [dict keys $nets] { }]"
    }
    keep_worst ::worst_segment {*}$worst
    return $ends
}

set lists $::env(ANALYSES_LISTS)
set delays [dict get {SS {max min} TT {} FF {max min}} $corner]
if {[llength $delays]} {
    set net_list [open $lists/crossing_nets.txt w]
}
foreach delay $delays {
    set worst_segment ""
    set down [get_cells u_station_down.*]
    segment "broadcast trunk" $delay [list -to [get_pins u_station_down.*/D]]
    foreach partition $partitions {
        segment "broadcast to $partition" $delay \
            [list -from $down -through [get_pins "$partition/bc_* $partition/sync_rst_n"]]
    }
    foreach partition $partitions {
        set ends [segment "return from $partition" $delay \
            [list -through [get_pins $partition/rt_*] -to [get_pins u_station_up.*/D]]]
        set lane [lmap end $ends {get_cells -of_objects $end}]
        segment "return trunk from $partition" $delay [list -from $lane]
    }
    segment "credit to its station" $delay [list -to [get_pins u_station_credit.*/D]]
    segment "credit to the counter" $delay [list -from [get_cells u_station_credit.*]]
    report_worst $worst_segment $delay
}
if {[llength $delays]} {
    close $net_list
}

# READ-MODIFY-WRITE LOOP
# The merge register takes the SRAM word or the held word, and the forward compare
# chooses between them one cycle ahead.
proc loop_row {partition name arguments} {
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no timed path for $name in $partition"
    }
    set path_end [lindex $paths 0]
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts [format "LOOP %s {%s} %.2f %s %s" $partition $name $slack [get_full_name $start] [get_full_name $end]]
    keep_worst ::worst_loop $slack $start $end
}

if {$corner eq "SS"} {
    set worst_loop ""
    foreach partition $partitions {
        set scatter "$partition/g_view*u_scatter"
        set merge [get_pins "$scatter.write_data*/D $scatter.merged_change*/D"]
        set select [get_pins "$scatter.select_*/D"]
        set held [get_cells "$scatter.merged_word* $scatter.merged_bank* $scatter.merged_change* \
            $scatter.read_word* $scatter.read_bank*"]
        loop_row $partition "SRAM word to the merge register" [list -from [get_cells $partition/u_depth_*] -to $merge]
        loop_row $partition "held word to the merge register" [list -from [get_cells $scatter.write_data*] -to $merge]
        loop_row $partition "any start to the merge register" [list -to $merge]
        loop_row $partition "forward compare to the select registers" [list -from $held -to $select]
        loop_row $partition "any start to the select registers" [list -to $select]

        # Cells of the loop, drawn for the first placement only
        if {$partition ne "u_part0"} {
            continue
        }
        set starts [concat [get_pins -of_objects [get_cells $partition/u_depth_*] -filter "direction == output"] \
            [get_pins -of_objects [get_cells "$scatter.*"] -filter "direction == output"]]
        set ahead [dict create]
        foreach cell [get_fanout -from $starts -flat -only_cells] {
            dict set ahead [get_full_name $cell] 1
        }
        set loop_cells [open $lists/loop_cells.txt w]
        foreach cell [get_fanin -to [concat $merge $select] -flat -only_cells] {
            set name [get_full_name $cell]
            if {![dict exists $ahead $name] || [string match $partition/u_depth_* $name]} {
                continue
            }
            set kind [expr {[string match "*u_scatter.*" $name] ? "register" : "logic"}]
            puts $loop_cells "$kind [string range $name [string length $partition/] end]"
        }
        close $loop_cells
    }
    report_worst $worst_loop max
}
puts "ANALYSES DONE"
