foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SPARE CELLS
# Each cluster of spare cells is outlined by an obstruction on M9, which is drawn above the
# signal wiring. A box for each cell would be too small to see in the top's picture.
set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[^_]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $corners
}
set marker_layer [[[ord::get_db] getTech] findLayer M9]
set margin [$block getDbUnitsPerMicron]
dict for {cluster corners} $clusters {
    lassign $corners x0 y0 x1 y1
    odb::dbObstruction_create $block $marker_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Rails and straps would hide the cells.
save_image -width 420 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} $::env(PICTURE_PNG)
