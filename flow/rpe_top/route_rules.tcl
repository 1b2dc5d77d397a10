source $::env(FLOW_SCRIPTS)/clock_rule.tcl

# SPINE TRUNK RULE
# The broadcast and return trunks run side by side for most of the spine, so their
# coupling sets the crosstalk on the longest data wires of the top. Each trunk net that
# spans RULE_MIN_SPAN um or more keeps twice the least spacing on the trunk layers, M4
# to M7, which more than halves its coupling to the next trunk. Below M4 the pins are
# reached at the least spacing, because the rule there overflowed the rows around the
# stations in global routing.
source $::env(TOP_FLOW)/spine_nets.tcl
if {[$block findNonDefaultRule spine_trunk] eq "NULL"} {
    create_ndr -name spine_trunk -spacing {M4:M7 *2}
}
set ruled 0
foreach net [spine_trunks] {
    if {[pin_span $net] < $::env(RULE_MIN_SPAN)} continue
    assign_ndr -ndr spine_trunk -net [$net getName]
    incr ruled
}
puts "Spine rule: $ruled trunk nets at twice the spacing"
