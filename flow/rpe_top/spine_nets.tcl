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
# The spine nets with the buffer and inverter chains that repair put on them, followed in
# both directions through cells of one input and one output.
proc spine_trunks {} {
    set spine [spine_nets]
    set trunks [dict create]
    set pending {}
    foreach net [concat [dict get $spine broadcast] [dict get $spine return]] {
        lappend pending $net
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set name [$net getName]
        if {[dict exists $trunks $name]} continue
        dict set trunks $name $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![repeater_cell [$inst getMaster]]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || ![$other isInputSignal] && ![$other isOutputSignal]} continue
                if {[$next getSigType] ne "SIGNAL"} continue
                lappend pending $next
            }
        }
    }
    return [dict values $trunks]
}

proc repeater_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
