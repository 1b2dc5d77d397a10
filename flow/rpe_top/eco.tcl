# LIBRARIES
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
# The flow's barred cells stay barred in this session too.
set_dont_use $::env(DONT_USE_CELLS)

# ROUTED DESIGN
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The technology LEF gives the cuts no resistance, so the extraction would take vias as
# shorts. They get the platform's own via values from setRC.tcl, as sign-off's
# extraction has them, so that the repair sees the wires that sign-off times.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
close $file

# The extracted parasitics are written once and read into each corner, because the
# extraction alone annotates only one of them.
proc extracted_slack {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
        [worst_slack -min -corner fast]]
}

source $::env(FLOW_SCRIPTS)/markers.tcl

# VIOLATIONS
# The round works on the extracted wires. It starts only where a slack falls under its
# margin, so a clean database passes through unchanged.
lassign [extracted_slack] setup hold_slow hold_fast
set report [open $::env(REPORTS_DIR)/eco_report.txt w]
puts $report [format "before  setup SS %.1f ps  hold SS %.1f ps  hold FF %.1f ps" $setup $hold_slow $hold_fast]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]

if {$setup < $setup_margin || min($hold_slow, $hold_fast) < $hold_margin} {
    # REPAIR
    # Existing cells are locked, so that legalisation moves only the new and resized ones.
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set kept [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    remove_fillers
    set before [llength [$block getInsts]]
    global_route -start_incremental
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {min($hold_slow, $hold_fast) < $hold_margin} {
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    }
    dict for {name place} $kept {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $place 0]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # REROUTE
    # Nets with a new, resized or moved cell lose their wires, and the router rebuilds
    # them from the incremental guides.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $kept $name] ||
            [dict get $kept $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            dict set changed $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[dict exists $changed [[$term getInst] getName]]} {
                odb::dbWire_destroy $wire
                incr rerouted
                break
            }
        }
    }
    puts $report "cells   [dict size $changed] new, resized or moved; $rerouted nets rerouted"
    set added [expr {[llength [$block getInsts]] - $before}]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    set markers [count_markers $::env(REPORTS_DIR)/eco_drc.rpt]
    lassign [extracted_slack] setup hold_slow hold_fast
    puts $report [format "after   setup SS %.1f ps  hold SS %.1f ps  hold FF %.1f ps" $setup $hold_slow $hold_fast]
    puts $report "cells   $added added, router violations $markers"
    if {$markers} {
        close $report
        error "ECO routing left $markers violations"
    }
} else {
    puts $report "no slack under the margins of $setup_margin ps (setup) and $hold_margin ps (hold); unchanged"
}
close $report
write_db $::env(ECO_RESULT)
