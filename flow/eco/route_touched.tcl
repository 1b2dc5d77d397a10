# Routes only the nets that the patch touched. Every other net keeps its wiring as
# special wiring, which the router neither moves nor rips up, so the rest of the layout
# stays as it was. The session starts from the DEF, since the database of the routed
# top carries the router's state.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_EDITED_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $file]] \n]
close $file

# HELD WIRING
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO held nets $held, routed nets [llength $touched]"

# ROUTING
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_DRC_REPORT) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
