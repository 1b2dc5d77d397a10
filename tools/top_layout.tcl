# CROSSTALK TERMS
# Repairs from timing-driven placement on see the delay that switching neighbours add
# or take away. The router's blanket repair of every net into or over a hardened block
# stays off (it took about 2,600 buffers on the spine), so only paths that miss with
# crosstalk are repaired. The settings are kept in the database for the later stages.
source [file join [file dirname [info script]] crosstalk_terms.tcl]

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
