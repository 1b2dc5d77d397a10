# CLOCK NET RULE
# A neighbour that switches against a clock net moves its edge, and on the launching
# side that delay lands on every path the register starts. Every clock net whose pins
# span RULE_MIN_SPAN um or more, and that the tree left without a rule, keeps twice the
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
