foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# RULED NETS
# The wires of every net under the named rules are copied onto M9 as obstructions, which
# are drawn above the signal layers, so the ruled trunks stand out from their unruled
# neighbours and the doubled spacing shows as the gap beside them.
set marker_layer [[[ord::get_db] getTech] findLayer M9]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set ruled 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ni $::env(PICTURE_RULES)} continue
    incr ruled
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            odb::dbObstruction_create $block $marker_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
puts "Picture: $ruled ruled nets"

# Only the layers of PICTURE_LAYERS are drawn, so cells show as outlines.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$name ni $::env(PICTURE_LAYERS)} {
        lappend options -display_option [list Layers/$name false]
    }
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
