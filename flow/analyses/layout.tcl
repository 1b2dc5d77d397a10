read_db $::env(ANALYSES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc box {rect} {
    return [format "%.3f %.3f %.3f %.3f" [microns [$rect xMin]] [microns [$rect yMin]] \
        [microns [$rect xMax]] [microns [$rect yMax]]]
}

# OUTLINE
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"

# CELLS
# Fill, decap, tap and end cells are counted apart from the standard cells.
set counts [dict create cells 0 placed 0 LVT 0 RVT 0 SLVT 0 physical 0 macros 0]
set area [dict create cells 0.0 physical 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] ||
        [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        dict incr counts physical
        dict set area physical [expr {[dict get $area physical] + $size}]
        continue
    }
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[$inst isPlaced]} {
        dict incr counts placed
    }
    if {[regexp {_75t_(SL|L|R)$} $name -> vt]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
    }
}
puts "COUNTS $counts"
puts "AREA $area"

# CLOCK ROOT
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_gate_* $name] || [string match clk_center* $name]} {
        set rect [$inst getBBox]
        puts [format "PLACE %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
            [microns [expr {([$rect xMin] + [$rect xMax]) / 2}]] \
            [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]] [$inst getOrient]]
    }
}

# ROUTED WIRES
# Each segment's length is summed per layer from the wire's shapes, vias left out.
if {[info exists ::env(ANALYSES_NETS)]} {
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set list [open $::env(ANALYSES_NETS)]
    while {[gets $list line] >= 0} {
        foreach name [lindex [split $line "\t"] 1] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "no net $name in the layout"
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                puts "WIRE $name"
                continue
            }
            set lengths [dict create]
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    continue
                }
                set dx [$shape getDX]
                set dy [$shape getDY]
                dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
            }
            puts "WIRE $name [dict map {layer length} $lengths {microns $length}]"
        }
    }
    close $list
}
puts "ANALYSES DONE"
