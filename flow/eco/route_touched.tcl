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

# RULE KEEP-OUTS
# The router keeps only the LEF's spacing to special wiring, so a held net under a
# spacing rule would get new wires at that spacing. Each of its shapes on a layer that the
# patch can reach is covered by an obstruction grown by the rule's extra spacing. The
# obstructions stay in this session, since only the routed nets are taken from it.
set tech [[ord::get_db] getTech]
set reach {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend reach [$layer getName]
    if {[$layer getName] eq $::env(ECO_TOP_LAYER)} break
}
set keepouts 0
proc keep_out {layer x0 y0 x1 y1 grow} {
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]
    incr ::keepouts
}
proc extra_spacing {rule layer} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [lsearch -exact $::reach [$layer getName]] < 0} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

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
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    set grow [extra_spacing $rule $layer]
                    if {$grow > 0} {
                        keep_out $layer [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] $grow
                    }
                }
            } else {
                set layer [$shape getTechLayer]
                set grow [extra_spacing $rule $layer]
                if {$grow > 0} {
                    keep_out $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $grow
                }
            }
        }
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
puts "ECO held nets $held, routed nets [llength $touched], rule keep-outs $keepouts"

# ROUTING
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_DRC_REPORT).all -verbose 1

# The keep-outs overlap their own nets and meet the held wiring at the LEF's spacing, which
# the router counts too. Only a violation of a routed net is one of the patch.
set file [open $::env(ECO_DRC_REPORT).all]
set entries [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*\n?} [read $file]]
close $file
set report [open $::env(ECO_DRC_REPORT) w]
set kept 0
foreach entry $entries {
    regexp {srcs:([^\n]*)} $entry -> sources
    foreach source [regexp -all -inline {net:\S+} $sources] {
        if {[lsearch -exact -sorted $touched [string range $source 4 end]] >= 0} {
            puts -nonewline $report $entry
            incr kept
            break
        }
    }
}
close $report
puts "ECO violations of routed nets $kept, of held wiring and keep-outs [expr {[llength $entries] - $kept}]"
write_def $::env(ECO_ROUTED_DEF)
