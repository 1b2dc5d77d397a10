foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# PATCHED NETS
# The wires of the nets that the patch routed are copied onto M9 as obstructions, which
# are drawn above the rest, and widened to stay visible. The other layers are left out,
# so the cells show as outlines.
set bloat [expr {[$block getDbUnitsPerMicron] / 10}]
set file [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $file]] \n]
close $file
set marker_layer [[[ord::get_db] getTech] findLayer M9]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $nets {
    # A net that kept its driver alone has no wire.
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            odb::dbObstruction_create $block $marker_layer [expr {[$shape xMin] - $bloat}] \
                [expr {[$shape yMin] - $bloat}] [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}]
            set x0 [expr {min($x0, [$shape xMin])}]
            set y0 [expr {min($y0, [$shape yMin])}]
            set x1 [expr {max($x1, [$shape xMax])}]
            set y1 [expr {max($y1, [$shape yMax])}]
        }
    }
}

set microns [expr {double([$block getDbUnitsPerMicron])}]
set margin 2.0
set area [list [expr {$x0 / $microns - $margin}] [expr {$y0 / $microns - $margin}] \
    [expr {$x1 / $microns + $margin}] [expr {$y1 / $microns + $margin}]]
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
