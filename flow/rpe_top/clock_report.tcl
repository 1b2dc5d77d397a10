# $report gets the clock insertion of each group of sinks at both corners: the branch is
# found by walking up from each sink to a root gate or the center buffer. The registers
# of the source and interleaver ports are shown apart.
proc clock_branch {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set name [$driver getName]
        if {[string match $::env(ROOT_GATE_CELLS) $name]} {
            return [lindex [split $name .] 0]
        }
        if {[string match clk_center* $name]} {
            return center
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return undriven
}

proc sink_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 \
        [get_pins [string map {[ \\[ ] \\]} $pin]]]
    if {[regexp {\((clk|hclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc port_registers {ports} {
    set names {}
    foreach cell [concat [get_fanout -from [get_ports $ports] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

proc clock_report {file} {
    set block [ord::get_db_block]
    set groups [dict create]
    set source [port_registers "$::env(SOURCE_INPUTS) $::env(SOURCE_OUTPUTS)"]
    set output [port_registers "$::env(OUTPUT_INPUTS) $::env(OUTPUT_OUTPUTS)"]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            set pin clk
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
            set pin CLK
        } else {
            continue
        }
        set group [clock_branch [$inst findITerm $pin]]
        switch -glob $group {
            center { set group ungated }
            u_gate_part* { set group "partition pin" }
            u_gate_spine { set group spine }
        }
        if {[dict exists $source $name]} {
            set group source
        } elseif {[dict exists $output $name]} {
            set group output
        }
        dict lappend groups $group $name/$pin
    }

    set report [open $file a]
    puts $report "clock insertion      group, sinks, min / mean / max in ps"
    foreach scene {slow fast} {
        foreach group [lsort [dict keys $groups]] {
            set values {}
            foreach pin [dict get $groups $group] {
                set arrival [sink_arrival $pin $scene]
                if {$arrival ne ""} {
                    lappend values $arrival
                }
            }
            if {![llength $values]} {
                puts $report [format "  %-5s %-14s %5d  no arrival" $scene $group [llength [dict get $groups $group]]]
                continue
            }
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "  %-5s %-14s %5d  %6.1f / %6.1f / %6.1f" $scene $group [llength $values] \
                [lindex $values 0] $mean [lindex $values end]]
        }
    }
    close $report
    foreach scene {slow fast} {
        report_clock_latency -scene $scene -include_internal_latency -digits 1 >> $file
    }
}
