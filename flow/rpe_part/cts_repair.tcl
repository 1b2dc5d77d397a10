# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net
# SRAM_CLOCK_LIFT buffer levels above the input of the nearest register leaf buffer. The wire to the SRAM and its 25 fF pin then make
# up for that level, and the SRAM is clocked a little ahead of the flops around it, which
# eases the 50 ps of hold on its inputs. Leaves behind clock gates and inverted leaves are
# passed over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set registers 0
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                continue
            }
            set master [[$pin getInst] getMaster]
            if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
                foreach output [[$pin getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
                    }
                }
            } elseif {[regexp {^S?DFF?[HL]} [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers && !$inverted && $driver ne "NULL" &&
            [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
    return $leaves
}

set report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
foreach item $::sram_clock_pins {
    lassign $item pin root_name
    set sram [[$pin getInst] getName]
    set leaves [clock_leaves [$block findNet $root_name]]
    if {![llength $leaves]} {
        error "No register leaf on $root_name for $sram"
    }
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $buffer $distance]
        }
    }
    set leaf [lindex $best 0]
    set parent [[$leaf findITerm A] getNet]
    for {set level 0} {$level < $::env(SRAM_CLOCK_LIFT)} {incr level} {
        foreach driver [$parent getITerms] {
            if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                set parent [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    $pin connect $parent
    # The pins face east, and the buffer goes just outside the SRAM's halo.
    set location [list [expr {double($x) / $dbu + 2.5}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $sram/clk] \
        -location $location -buffer_name sram_clkbuf -net_name sram_clknet
    puts $report [format "%-28s %-16s beside leaf %-28s on %s" $sram [[$leaf getMaster] getName] \
        [$leaf getName] [$parent getName]]
}
close $report

# PORT BUDGETS AND REPAIR
# The port delays count from the mean arrival of the built tree, so the constraints are
# read again before timing is repaired.
set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/stage_report.tcl
stage_report cts
set file $::env(REPORTS_DIR)/sram_clocks.txt
foreach item $::sram_clock_pins {
    set sram [[[lindex $item 0] getInst] getName]
    set stream [open $file a]
    puts $stream "$sram clock arrival, slow corner"
    close $stream
    report_arrival -scene slow -digits 1 $sram/clk >> $file
}
write_def $::env(RESULTS_DIR)/4_cts.def
