source $::env(FLOW_SCRIPTS)/clock_rule.tcl

# SPINE TRUNK RULE
# The broadcast and return trunks run side by side for most of the spine, so their
# coupling sets the crosstalk on the longest data wires of the top. Each trunk net that
# spans RULE_MIN_SPAN um or more keeps twice the least spacing on M5 to M7, where the
# trunks run along the spine (M5, M7) and the broadcast branches run to the partitions
# (M6), which more than halves its coupling to the next trunk. M4, which holds the
# partitions' pins and the return branches, and the layers below keep the least
# spacing, because the rule there overflowed the rows around the stations and the
# partitions' pins in global routing.
source $::env(TOP_FLOW)/spine_nets.tcl
if {[$block findNonDefaultRule spine_trunk] eq "NULL"} {
    create_ndr -name spine_trunk -spacing {M5:M7 *2}
}
set ruled 0
foreach net [spine_trunks] {
    if {[pin_span $net] < $::env(RULE_MIN_SPAN)} continue
    assign_ndr -ndr spine_trunk -net [$net getName]
    incr ruled
}
puts "Spine rule: $ruled trunk nets at twice the spacing"

# RESET RULE
# The core reset leaves its synchronizer for about 600 registers along the spine, and the
# branches into the output stage run beside the FIFO's read wires, where one held through
# 2 kOhm with two thirds of its load coupled to 137 neighbours. Every net of the reset
# trees that spans RULE_MIN_SPAN um or more keeps twice the least spacing.
if {[$block findNonDefaultRule reset_net] eq "NULL"} {
    create_ndr -name reset_net -spacing *2
}
set pending {}
foreach port $::env(RULE_RESET_PORTS) {
    set term [$block findBTerm $port]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend pending [$term getNet]
    }
}
foreach inst [$block getInsts] {
    foreach pattern $::env(RULE_RESET_CELLS) {
        if {![string match $pattern [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend pending [$term getNet]
            }
        }
    }
}
if {![llength $pending]} {
    error "No reset net found from $::env(RULE_RESET_PORTS) $::env(RULE_RESET_CELLS)"
}
set reset_nets [dict create]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] $net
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
set ruled 0
foreach net [dict values $reset_nets] {
    if {[$net getNonDefaultRule] ne "NULL" || [pin_span $net] < $::env(RULE_MIN_SPAN)} continue
    assign_ndr -ndr reset_net -net [$net getName]
    incr ruled
}
puts "Reset rule: $ruled of [dict size $reset_nets] reset nets at twice the spacing"
