# CLOCK AND TEST NET RULE
# A neighbour that switches against a clock net moves its edge, and on the launching
# side that delay lands on every path the register starts. A glitch on the test
# controls is a functional fault, and their trees run the length of each level beside
# switching wires. Every clock net, and every net of the scan_en and test_mode trees,
# whose pins span RULE_MIN_SPAN um or more and that has no rule yet, keeps twice the
# least spacing. Shorter nets couple too little to pay for the tracks, which the center
# of the top needs. The platform has no double width.
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# The nets that a port reaches through buffers and inverters.
proc repeater_tree {ports} {
    set block [ord::get_db_block]
    set pending {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
        }
    }
    set nets [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_net] eq "NULL"} {
    create_ndr -name clock_net -spacing *2
}
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    if {[pin_span $net] < $::env(RULE_MIN_SPAN)} continue
    assign_ndr -ndr clock_net -net [$net getName]
    incr ruled
}
puts "Clock rule: $ruled clock nets at twice the spacing"

if {[$block findNonDefaultRule test_net] eq "NULL"} {
    create_ndr -name test_net -spacing *2
}
set ruled 0
foreach net [repeater_tree $::env(RULE_TEST_PORTS)] {
    if {[$net getNonDefaultRule] ne "NULL" || [pin_span $net] < $::env(RULE_MIN_SPAN)} continue
    assign_ndr -ndr test_net -net [$net getName]
    incr ruled
}
puts "Test rule: $ruled nets of $::env(RULE_TEST_PORTS) at twice the spacing"
