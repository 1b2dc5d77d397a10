# SPINE NETS
# The broadcast runs from the input stage through the down station to the partitions'
# bc_* and sync_rst_n pins, and the return from their rt_* pins through the up station
# to the gather. A net counts when it touches a station register or a partition pin of
# its direction and its pins span at least SPINE_NET_SPAN um, so local station wiring
# stays with the router.
proc spine_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {$::env(SPINE_NET_SPAN) * $dbu}]
    set nets [dict create broadcast {} return {}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set class ""
        set x_min 1e12
        set x_max -1e12
        set y_min 1e12
        set y_max -1e12
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            if {[$master getName] eq $::env(PARTITION_MASTER)} {
                set pin_name [[$pin getMTerm] getName]
                if {[string match {bc_*} $pin_name] || $pin_name eq "sync_rst_n"} {
                    set class broadcast
                } elseif {[string match {rt_*} $pin_name]} {
                    set class return
                }
            } elseif {[string match {u_station_down.*} $name] && [[$pin getMTerm] getName] ne "CLK"} {
                set class broadcast
            } elseif {[string match {u_station_up.*} $name] && [[$pin getMTerm] getName] ne "CLK"} {
                set class return
            }
            if {![$inst isPlaced]} continue
            if {[$master isBlock]} {
                set found [$pin getAvgXY]
                set x [lindex $found 1]
                set y [lindex $found 2]
            } else {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
        }
        foreach port [$net getBTerms] {
            set class ""
        }
        if {$class eq "" || $x_max < $x_min} continue
        if {max($x_max - $x_min, $y_max - $y_min) < $span} continue
        dict lappend nets $class $net
    }
    return $nets
}

# SPINE TRUNKS
# The repeater chains of the spine: forward from a station register's output or a
# partition's rt_* pin, and backward from a station register's data input or a
# partition's bc_* or sync_rst_n pin, through buffers and inverters only. A net that a
# chain reaches may have other loads, but the walk never leaves a chain through them,
# and a reached net that feeds a scan input or enable is a scan hop, not a trunk.
proc spine_trunks {} {
    set block [ord::get_db_block]
    set forward {}
    set backward {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set station [regexp {^u_station_(down|up)\.} [$inst getName]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$term getMTerm] getName]
            if {[$master getName] eq $::env(PARTITION_MASTER)} {
                if {[string match {rt_*} $pin]} {
                    lappend forward $net
                } elseif {[string match {bc_*} $pin] || $pin eq "sync_rst_n"} {
                    lappend backward $net
                }
            } elseif {$station && $pin in {Q QN}} {
                lappend forward $net
            } elseif {$station && $pin eq "D"} {
                lappend backward $net
            }
        }
    }
    set starts [concat $forward $backward]
    set trunks [dict create]
    foreach {pending direction} [list $forward forward $backward backward] {
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $trunks "$direction [$net getName]"]} continue
            if {$net ni $starts && [scan_net $net]} continue
            dict set trunks "$direction [$net getName]" $net
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![repeater_cell [$inst getMaster]]} continue
                if {$direction eq "forward" && [$term isInputSignal]} {
                    set side [$inst getFirstOutput]
                } elseif {$direction eq "backward" && [$term isOutputSignal]} {
                    set side ""
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            set side $input
                        }
                    }
                } else {
                    continue
                }
                if {$side ne "" && $side ne "NULL" && [$side getNet] ne "NULL"} {
                    lappend pending [$side getNet]
                }
            }
        }
    }
    set nets [dict create]
    dict for {key net} $trunks {
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

proc scan_net {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] in {SI SE}} {
            return 1
        }
    }
    return 0
}

proc repeater_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
