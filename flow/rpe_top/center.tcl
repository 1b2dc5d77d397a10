set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CENTER
# The center station and the root clock gates stand where the spine crosses the middle
# channel, at the same distance from the ports of all four partitions.
dict for {name orient} $::env(PARTITION_PLACES) {
    set corner($orient) [[$block findInst $name] getBBox]
}
set center_x [expr {([$corner(R0) xMax] + [$corner(MY) xMin]) / 2}]
set center_y [expr {([$corner(MX) yMax] + [$corner(R0) yMin]) / 2}]
set half_width [expr {round($::env(CENTER_WIDTH) * $dbu / 2)}]

# CELLS
set gates {}
set stations {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::env(ROOT_GATE_CELLS) $name]} {
        lappend gates [list $name $inst]
    } elseif {[string match $::env(STATION_CELLS) $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend stations [list $name $inst]
    }
}
if {[llength $gates] != $::env(ROOT_GATE_COUNT)} {
    error "Found [llength $gates] root gates, expected $::env(ROOT_GATE_COUNT)"
}
if {![llength $stations]} {
    error "No station registers match $::env(STATION_CELLS)"
}

# ROWS
# Rows are taken by their distance from the center, and each is filled west to east
# within a given width, around the cells that are already there.
set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $center_x - $half_width || [$row_box xMax] < $center_x + $half_width} continue
    set middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    lappend rows [list [expr {abs($middle - $center_y)}] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

set ::taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc fill {cells rows west east site_width} {
    set west [expr {$west - $west % $site_width}]
    set next 0
    foreach entry $rows {
        set row [lindex $entry 1]
        set bottom [[$row getBBox] yMin]
        set blocked [expr {[dict exists $::taken $bottom] ? [dict get $::taken $bottom] : {}}]
        set x $west
        while {$next < [llength $cells]} {
            set inst [lindex $cells $next]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $east} break
            set clear 1
            foreach span $blocked {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                    set clear 0
                    set x [lindex $span 1]
                }
            }
            if {!$clear} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x $bottom
            $inst setPlacementStatus LOCKED
            lappend blocked [list $x [expr {$x + $width}]]
            dict lappend ::taken $bottom [list $x [expr {$x + $width}]]
            set x [expr {$x + $width}]
            incr next
        }
        if {$next == [llength $cells]} {
            return
        }
    }
    error "The center holds only $next of [llength $cells] cells"
}

# PLACES
# The root gates share the row nearest the center, centered on it, and the station
# registers fill the rows around them.
set gate_cells [lmap entry [lsort -dictionary -index 0 $gates] {lindex $entry 1}]
set gate_width 0
foreach inst $gate_cells {
    incr gate_width [[$inst getMaster] getWidth]
}
fill $gate_cells $rows [expr {$center_x - $gate_width / 2}] [expr {$center_x + $gate_width / 2 + $site_width}] $site_width
set station_cells [lmap entry [lsort -dictionary -index 0 $stations] {lindex $entry 1}]
fill $station_cells $rows [expr {$center_x - $half_width}] [expr {$center_x + $half_width}] $site_width
puts "Center: [llength $gates] root gates and [llength $stations] station registers at\
    [format {(%.3f, %.3f)} [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]"

source $::env(TOP_FLOW)/regions.tcl
