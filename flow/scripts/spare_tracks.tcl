foreach lef $::env(TRACKS_LEFS) {
    read_lef $lef
}
read_def $::env(TRACKS_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set cell [$block findInst $::env(TRACKS_CELL)]
if {$cell eq "NULL"} {
    error "Cell $::env(TRACKS_CELL) not found"
}
set area [$cell getBBox]
set layers $::env(TRACKS_LAYERS)

# SHAPES OVER THE CELL
# Each layer keeps the rectangles that reach into the cell's box: signal wires and their
# vias, supply wires and vias, pins and obstructions of cells, and routing blockages.
set shapes [dict create]
proc keep {layer x0 y0 x1 y1} {
    global shapes layers area
    if {$layer ni $layers} return
    if {$x1 <= [$area xMin] || $x0 >= [$area xMax] || $y1 <= [$area yMin] || $y0 >= [$area yMax]} return
    dict lappend shapes $layer [list $x0 $y0 $x1 $y1]
}

proc keep_via {boxes x y} {
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        keep [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set point [$step cget -point]
                    set via [$shape getTechVia]
                    set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$shape getVia] getBoxes]}]
                    keep_via $boxes [$point getX] [$point getY]
                } else {
                    set box [$shape getBox]
                    keep [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                keep_via [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getBlockVia] getBoxes]}] $x $y
            } else {
                keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
        [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            lappend boxes {*}[$pin getGeometry]
        }
    }
    set transform [$inst getTransform]
    lassign [$transform getOffset] dx dy
    switch [$transform getOrient] {
        R0 { lassign {1 1} sx sy }
        MX { lassign {1 -1} sx sy }
        MY { lassign {-1 1} sx sy }
        R180 { lassign {-1 -1} sx sy }
        default { error "[$inst getName] in orientation [$transform getOrient]" }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set xa [expr {$dx + $sx * [$box xMin]}]
        set xb [expr {$dx + $sx * [$box xMax]}]
        set ya [expr {$dy + $sy * [$box yMin]}]
        set yb [expr {$dy + $sy * [$box yMax]}]
        keep [$layer getName] [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]
    }
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# TRACKS
# A track crosses the cell when its center line lies within the box. It is used when a
# kept shape comes within half a pitch of that line.
set report [open $::env(TRACKS_OUT) w]
puts $report [format "cell                 %s (%s)" [$cell getName] [[$cell getMaster] getName]]
puts $report [format "box                  %.3f %.3f %.3f %.3f um" [expr {double([$area xMin]) / $dbu}] \
    [expr {double([$area yMin]) / $dbu}] [expr {double([$area xMax]) / $dbu}] [expr {double([$area yMax]) / $dbu}]]
puts $report ""
puts $report "layer  direction   tracks  used  free"
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "No tracks on $name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set patterns [$grid getNumGridPatternsY]
        set low [$area yMin]
        set high [$area yMax]
    } else {
        set patterns [$grid getNumGridPatternsX]
        set low [$area xMin]
        set high [$area xMax]
    }
    # A layer can have several patterns that interleave, such as one a row on M2, so the
    # spacing to the next track is taken from all of them together.
    set lines {}
    for {set index 0} {$index < $patterns} {incr index} {
        lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin count pitch
        for {set track 0} {$track < $count} {incr track} {
            lappend lines [expr {$origin + $track * $pitch}]
        }
    }
    set lines [lsort -integer -unique $lines]
    set tracks {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$line < $low || $line > $high} continue
        set before [expr {$index > 0 ? $line - [lindex $lines $index-1] : Inf}]
        set after [expr {$index < [llength $lines] - 1 ? [lindex $lines $index+1] - $line : Inf}]
        lappend tracks [list $line [expr {min($before, $after) / 2.0}]]
    }
    set used 0
    set shapes_here [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
    foreach track $tracks {
        lassign $track line half
        foreach shape $shapes_here {
            lassign $shape x0 y0 x1 y1
            set near [expr {$horizontal ? $y0 < $line + $half && $y1 > $line - $half : $x0 < $line + $half && $x1 > $line - $half}]
            if {$near} {
                incr used
                break
            }
        }
    }
    puts $report [format "%-6s %-11s %6d %5d %5d" $name [expr {$horizontal ? "horizontal" : "vertical"}] \
        [llength $tracks] $used [expr {[llength $tracks] - $used}]]
}
close $report
