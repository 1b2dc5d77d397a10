# LIBRARIES
# The stage runs twice, each pass with one corner loaded, as the crosstalk check times
# the design: with both corners in one session, slack with crosstalk read up to 10 ps
# better at SS and 4 ps better at FF. The hold pass loads the fast corner, and the setup
# pass that follows loads the slow corner and mends what the hold buffers cost.
set pass $::env(ECO_PASS)
set libraries [expr {$pass eq "hold" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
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

# The extraction is written and read back, so that the timer takes its couplings.
proc extracted_slack {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$::pass.spef
    write_spef $spef
    read_spef $spef
    return [list [worst_slack -max] [worst_slack -min]]
}

proc slack_line {when setup hold} {
    set corner [expr {$::pass eq "hold" ? "FF" : "SS"}]
    return [format "%-6s %-6s setup %s %.1f ps  hold %s %.1f ps" $::pass $when $corner $setup $corner $hold]
}

source $::env(FLOW_SCRIPTS)/markers.tcl

# VIOLATIONS
# The round works on the extracted wires. It starts only where a slack falls under its
# margin, so a clean database passes through unchanged.
lassign [extracted_slack] setup hold
set report [open $::env(REPORTS_DIR)/eco_${pass}_report.txt w]
puts $report [slack_line before $setup $hold]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set setup_due [expr {$pass eq "setup" && $setup < $setup_margin}]
set hold_due [expr {$pass eq "hold" && $hold < $hold_margin}]

# TRUNK DRIVERS
# A driver of drive one holds a short trunk net at its rail through about 9 kOhm, and one
# of drive two through 4.6 kOhm, which left the summed coupled noise of 100 to 150
# neighbours on the nets beside the stations at the SLVT inverter's margin. In the setup
# pass, which then mends what it costs, every inverter and every buffer that drives a
# spine trunk net gets drive four at least.
source $::env(TOP_FLOW)/spine_nets.tcl
set weak {}
if {$pass eq "setup"} {
    foreach net [spine_trunks] {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal] || [[$term getInst] isDoNotTouch]} continue
            set master [[$term getInst] getMaster]
            if {[regexp {^INV(x1|x2|x3|xp33|xp67)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
                lappend weak [$term getInst] INVx4_$flavour
            } elseif {[regexp {^BUFx(2|3)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
                lappend weak [$term getInst] BUFx4_$flavour
            }
        }
    }
    puts $report [format "%-6s trunk  %d weak drivers on spine trunks" $pass [expr {[llength $weak] / 2}]]
}

if {$setup_due || $hold_due || [llength $weak]} {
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
    foreach {inst master} $weak {
        replace_cell [$inst getName] $master
    }
    if {$setup_due} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_due} {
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
    puts $report [format "%-6s cells  %d new, resized or moved; %d nets rerouted" $pass [dict size $changed] $rerouted]
    set added [expr {[llength [$block getInsts]] - $before}]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    set markers [count_markers $::env(REPORTS_DIR)/eco_drc.rpt]
    lassign [extracted_slack] setup hold
    puts $report [slack_line after $setup $hold]
    puts $report [format "%-6s cells  %d added, router violations %d" $pass $added $markers]
    if {$markers} {
        close $report
        error "ECO routing left $markers violations"
    }
} else {
    puts $report "$pass  no slack under the margin of [expr {$pass eq "setup" ? $setup_margin : $hold_margin}] ps; unchanged"
}
close $report
write_db $::env(ECO_RESULT)
