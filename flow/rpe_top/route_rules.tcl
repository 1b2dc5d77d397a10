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
