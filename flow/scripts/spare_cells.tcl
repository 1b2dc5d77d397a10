set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# MIX
set mix {}
set per_cluster 0
foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "Spare cell $name not found"
    }
    if {[barred $name]} {
        error "Spare cell $name is in DONT_USE_CELLS"
    }
    lappend mix $master $count
    incr per_cluster $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL" || [barred $::env(SPARE_TIE)]} {
    error "Tie cell $::env(SPARE_TIE) not found or barred"
}

# COUNT
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        incr cells
    }
}
set clusters [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $cells / $per_cluster))}]
set near [expr {[info exists ::env(SPARE_NEAR)] ? $::env(SPARE_NEAR) : {}}]
if {$clusters < [dict size $near]} {
    set clusters [dict size $near]
}

# CANDIDATE PLACES
# Every eighth row is sampled at the same pitch across. Blockages are kept free, soft ones
# too, because they keep the wiring channels and the mouths of the SRAM gaps clear. So is
# a margin of two pitches around cells placed by script, such as the top's center station
# and root gates, whose wiring is the densest of the level.
set pitch [expr {round(2.16 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {2 * $pitch}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set candidates {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - [$core yMin]) / $row_height) % 8 != 4} continue
    for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax] - $pitch / 2} {incr x $pitch} {
        set free 1
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && [$box yMin] >= $y0 && [$box yMin] < $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend candidates [list $x [$box yMin] $row]
        }
    }
}
if {[llength $candidates] < $clusters} {
    error "Only [llength $candidates] places for $clusters spare clusters"
}

proc nearest {x y points} {
    set best -1
    set best_distance Inf
    set index 0
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# CLUSTERS BESIDE MODULES
# Each stands at the candidate nearest the mean place of the module's cells.
set centers {}
set labels {}
set clocks {}
set wheres {}
dict for {module clock} $near {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "$module.*" $name] && ![string match "$module/*" $name]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        error "No cells of $module for its spare cluster"
    }
    set point [lindex $candidates [nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $candidates]]
    lappend centers [lrange $point 0 1]
    lappend labels [string map {u_ ""} $module]
    lappend clocks $clock
    lappend wheres "beside $module"
}
set fixed [llength $centers]

# CLUSTERS SPREAD EVENLY
# The rest start apart from each other by farthest-point choice and are then moved to the
# middle of the candidates nearest to each (Lloyd's method), so that each cluster serves an
# equal share of the placeable area. The clusters beside modules take part but stay put.
if {!$fixed} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $candidates {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $candidates]
    set first [lindex $candidates [nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $candidates]]
    lappend centers [lrange $first 0 1]
}
set gaps {}
foreach point $candidates {
    set gap Inf
    foreach center $centers {
        set gap [expr {min($gap, hypot([lindex $point 0] - [lindex $center 0], [lindex $point 1] - [lindex $center 1]))}]
    }
    lappend gaps $gap
}
while {[llength $centers] < $clusters} {
    set farthest 0
    set index 0
    foreach gap $gaps {
        if {$gap > [lindex $gaps $farthest]} {
            set farthest $index
        }
        incr index
    }
    set center [lrange [lindex $candidates $farthest] 0 1]
    lappend centers $center
    set index 0
    foreach point $candidates gap $gaps {
        lset gaps $index [expr {min($gap, hypot([lindex $point 0] - [lindex $center 0], [lindex $point 1] - [lindex $center 1]))}]
        incr index
    }
}

for {set round 0} {$round < 60} {incr round} {
    set sums [lrepeat [llength $centers] {0.0 0.0 0}]
    foreach point $candidates {
        lassign $point x y
        set owner [nearest $x $y $centers]
        lassign [lindex $sums $owner] sum_x sum_y count
        lset sums $owner [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    set moved 0
    for {set index $fixed} {$index < [llength $centers]} {incr index} {
        lassign [lindex $sums $index] sum_x sum_y count
        if {!$count} continue
        set center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set moved [expr {max($moved, hypot([lindex $center 0] - [lindex $centers $index 0], [lindex $center 1] - [lindex $centers $index 1]))}]
        lset centers $index $center
    }
    if {$moved < $pitch / 4} break
}

# Each spread cluster then takes the candidate nearest its center.
set places {}
for {set index 0} {$index < [llength $centers]} {incr index} {
    lassign [lindex $centers $index] x y
    lappend places [lindex $candidates [nearest $x $y $candidates]]
    if {$index >= $fixed} {
        lappend labels [format %02d [expr {$index - $fixed}]]
        lappend clocks $::env(SPARE_CLOCK)
        lappend wheres spread
    }
}
set reach 0.0
foreach point $candidates {
    lassign $point x y
    set place [lindex $places [nearest $x $y $places]]
    set reach [expr {max($reach, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
}

# A spare flop's clock is a port, or the output pin of a clock gate given as INSTANCE/PIN.
proc clock_net {block clock} {
    if {[regexp {^(.+)/([^/]+)$} $clock -> name pin_name]} {
        set inst [$block findInst $name]
        set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    } else {
        set pin [$block findBTerm $clock]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "Spare clock $clock is not a connected port or pin"
    }
    return [$pin getNet]
}

# CELLS
# Inputs are tied low and outputs left open. The flop's D, SI and SE are tied low as well,
# so it stays off the scan chains and its QN settles to 1 at the first clock edge in every
# mode. Gates and ties are dont_touch, which keeps repair from sizing or removing them. The
# flop is left free, because the tree builder must reconnect its clock pin.
set report_rows {}
set totals {}
foreach label $labels clock $clocks place $places where $wheres {
    lassign $place x y row
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set clock_net [clock_net $block $clock]

    set cluster {}
    set width 0
    foreach {master count} [concat [list $tie_master 1] $mix] {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cluster $master
            incr width [$master getWidth]
        }
    }
    set left [expr {max([$row_box xMin], min($x - $width / 2, [$row_box xMax] - $width))}]
    set left [expr {[$row_box xMin] + $site_width * (($left - [$row_box xMin]) / $site_width)}]

    # The net must not share the tie cell's name, or netlist readers refuse it.
    set tie_net [odb::dbNet_create $block spare_${label}_low]
    set kinds {}
    foreach master $cluster {
        regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
        set kind [string tolower $kind]
        if {$master eq $tie_master} {
            set kind tie
        } elseif {[string match SDF* [$master getName]]} {
            set kind flop
        }
        set suffix [expr {[dict exists $kinds $kind] ? "_[dict get $kinds $kind]" : ""}]
        dict incr kinds $kind
        set inst [odb::dbInst_create $block $master spare_${label}_${kind}${suffix}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus PLACED
        incr left [$master getWidth]

        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            if {[$pin isOutputSignal]} {
                if {$master eq $tie_master} {
                    $pin connect $tie_net
                }
            } elseif {$kind eq "flop" && [[$pin getMTerm] getName] eq "CLK"} {
                $pin connect $clock_net
            } else {
                $pin connect $tie_net
            }
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        dict incr totals [$master getName]
    }
    $tie_net setDoNotTouch 1
    lappend report_rows [format "spare_%-12s %9.3f %9.3f  %-18s %s" $label [microns $x] [microns [$row_box yMin]] \
        $where $clock]
}

# REPORT
set gates [expr {[llength $labels] * $per_cluster}]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "spare cells          %d in %d clusters of %d, %.2f %% of %d cells at insertion" \
    $gates [llength $labels] $per_cluster [expr {100.0 * $gates / $cells}] $cells]
puts $report "ties                 [llength $labels] [$tie_master getName], one a cluster"
puts $report [format "farthest place       %.1f um from a cluster, over %d sampled places" [microns $reach] [llength $candidates]]
puts $report ""
puts $report "cell                           count"
dict for {name count} $totals {
    puts $report [format "%-30s %5d" $name $count]
}
puts $report ""
puts $report "cluster                  x (um)    y (um)  where              flop clock"
foreach line $report_rows {
    puts $report $line
}
close $report
puts "Spares: $gates cells in [llength $labels] clusters, $fixed beside modules"
