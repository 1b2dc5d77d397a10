# CROSSTALK REPAIR
# The router's repair sharpens the edges of every net into or over a hardened block
# against crosstalk, which no limit of this design asks for. At the top that was about
# 2,600 buffers on the spine, so it is turned off here, ahead of timing-driven placement.
# The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# SPINE LAYERS
# The spine's trunks go on the layers of the bus plan, and the repair estimates them
# there: the broadcast on M6 and M7, the return on M4 and M5.
source $::env(TOP_FLOW)/spine_nets.tcl
set spine [spine_nets]
foreach {class layers} [list broadcast $::env(SPINE_BROADCAST_LAYERS) return $::env(SPINE_RETURN_LAYERS)] {
    set names [lmap net [dict get $spine $class] {$net getName}]
    puts "Spine: [llength $names] $class nets on $layers"
    set_net_routing -layers $layers [get_nets $names]
}
