# LIBRARIES
# The stage runs in passes of one corner each, as the crosstalk check times the design:
# with both corners in one session, slack with crosstalk read up to 10 ps better at SS and
# 4 ps better at FF. The hold pass loads the fast corner. The slow hold pass follows,
# because hold with crosstalk on the output stage's paths from out_ready is lowest at SS,
# where the early edges are hastened most. The trim pass then takes out hold buffers that
# the repairs before routing left on setup-critical paths and that hold at FF no longer
# needs (see HOLD BUFFER TRIM), and the setup pass mends what the remaining hold buffers
# cost. Its resizing took up to 5 ps of hold at FF from the scan hops between the output
# stage's registers, so a last hold pass at FF follows it, at a margin of its own, which
# leaves the output stage's control registers and out_ready's repeater tree alone. The
# control pass and the control hold pass, both at FF, then place the output stage's
# control gates beside their registers and mend those registers' hold, and the data
# registers' hold from out_ready where their setup at SS allows (see OUTPUT STAGE
# CONTROL).
set pass $::env(ECO_PASS)
set fast [expr {$pass in {hold trim final_hold control control_hold}}]
set libraries [expr {$fast ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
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
    set corner [expr {$::fast ? "FF" : "SS"}]
    return [format "%-6s %-6s setup %s %.1f ps  hold %s %.1f ps" $::pass $when $corner $setup $corner $hold]
}

source $::env(FLOW_SCRIPTS)/markers.tcl

# The control passes after it mend the control registers' hold beside their moved gates.
# Judged here, the valid register at 0.03 ps drew a hold buffer onto out_ready's input
# net, 41 ps at SS on every port path, so this pass leaves those registers out.
if {$pass eq "final_hold"} {
    foreach pattern $::env(OUTPUT_CONTROL_CELLS) {
        set_false_path -hold -to [get_pins $pattern/D]
    }
}

# VIOLATIONS
# The round works on the extracted wires. It starts only where a slack falls under its
# margin, so a clean database passes through unchanged.
lassign [extracted_slack] setup hold
set report [open $::env(REPORTS_DIR)/eco_${pass}_report.txt w]
puts $report [slack_line before $setup $hold]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin [expr {$pass in {final_hold control_hold} ? $::env(ECO_FINAL_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
set block [ord::get_db_block]
set setup_due [expr {$pass eq "setup" && $setup < $setup_margin}]
set hold_due [expr {$pass in {hold slow_hold final_hold control_hold} && $hold < $hold_margin}]

# NOISE DRIVERS
# A listed net is held at its rail by its driver while its neighbours switch, so its
# glitch grows with the driver's resistance. Drive four (2.4 kOhm) still left trunk nets
# beside the stations with two thirds of their load coupled to 180 neighbours at 41% of
# the supply, and test nets behind drive-one inverters at 35%. Laid out at 1.30 GHz, a
# test net of 17 fF held through drive four, with 10 fF coupled to 95 neighbours, read
# 102% of the SLVT inverter's margin. In the setup pass, which then mends what it costs,
# every inverter and buffer that drives a spine trunk or a net of the test and reset
# trees gets drive eight at least, and so does each one behind out_ready, whose input
# buffer otherwise stays at drive two.
source $::env(TOP_FLOW)/spine_nets.tcl

proc repeater_nets {ports patterns} {
    set block [ord::get_db_block]
    set pending {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
        }
    }
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {![string match $pattern [$inst getName]]} continue
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend pending [$term getNet]
                }
            }
        }
    }
    set nets [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

proc weak_drivers {nets least} {
    set weak [dict create]
    foreach net $nets {
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isOutputSignal] || [$inst isDoNotTouch]} continue
            if {![regexp {^(INV|BUF)x(\d+|p33|p67)(f?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] \
                    -> kind drive fast flavour]} continue
            if {[string is integer $drive] && $drive >= $least} continue
            dict set weak [$inst getName] [list $inst ${kind}x${least}_$flavour]
        }
    }
    return $weak
}

# HOLD BUFFER TRIM
# The hold repairs after the tree and at global route work on estimated wires with both
# corners loaded. On the routed and extracted top at 1.30 GHz, most of their buffers held
# 40 to 60 ps of hold at FF, and five of them, 145 ps at SS, stood on the worst path with
# crosstalk, from src_valid into the input stage's ready register (setup -5.5 ps with the
# terms, hold +53.9 ps at FF). The slow hold pass lists every hold buffer whose own setup
# slack at SS is under ECO_TRIM_SETUP. The trim pass, at FF, takes each listed buffer out,
# worst setup first, where the hold slack through it, less twice its delay, stays at
# ECO_TRIM_HOLD or more; the timer reads every removal before the next is judged. The
# final hold pass mends any hold that the wires of the new nets cost.
set ::trimmed {}
set ::touched {}
if {$pass eq "slow_hold"} {
    set listed {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set slack [get_property [get_pins [$inst getName]/Y] slack_max]
        if {$slack < $::env(ECO_TRIM_SETUP)} {
            lappend listed [list [$inst getName] $slack]
        }
    }
    set file [open $::env(RESULTS_DIR)/5_4_eco_trim_list.txt w]
    foreach entry [lsort -real -index 1 $listed] {
        puts $file [format "%s %.1f" {*}$entry]
    }
    close $file
    puts $report [format "%-6s trim   %d hold buffers under %s ps of setup at SS listed" \
        $pass [llength $listed] $::env(ECO_TRIM_SETUP)]
}
set trim_listed {}
if {$pass eq "trim"} {
    set file [open $::env(RESULTS_DIR)/5_4_eco_trim_list.txt]
    foreach entry [split [string trim [read $file]] \n] {
        if {$entry ne ""} {
            lappend trim_listed [lindex $entry 0]
        }
    }
    close $file
}

# Runs inside the incremental routing window of the repair below.
proc trim_hold_buffers {listed} {
    set block [ord::get_db_block]
    foreach name $listed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set delay 0.0
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
        }
        set hold [get_property $output slack_min]
        if {$hold - 2.0 * $delay < $::env(ECO_TRIM_HOLD)} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    dict set ::touched [[$other getInst] getName] [[$other getMTerm] getName] 1
                }
            }
        }
        remove_buffers $name
        lappend ::trimmed $name
    }
}

# OUTPUT STAGE CONTROL
# The output stage's two control registers take out_ready through their next-state
# gates. Placed halfway between the port and the registers, the valid register's gate,
# an OA21x2, drove a 60 um wire into its D pin: at SS that stage took 100 ps of the
# port's 349 ps at 1.30 GHz, and at FF the crosstalk terms hastened it by 12 ps, which
# left hold with the terms under zero (run record r33). After the repairs, the control
# pass moves every gate on out_ready's paths whose loads are all these registers, or
# gates so moved, to its loads, so that the long wire is left to the strong gate that
# also feeds the enable trees, and the control hold pass mends what the shorter wires
# take from their hold. The passes come last, so that the data registers' port paths,
# whose setup and hold windows are a few ps wide at 1.30 GHz, keep the repairs before.
set ::moved {}
proc port_cone {ports} {
    set block [ord::get_db_block]
    set cone [dict create]
    set pending {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[dict exists $cone [$inst getName]] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
            dict set cone [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $cone
}
# Only gates through which out_ready reaches the registers move; the gates of their
# other inputs stay where the placement put them.
proc control_cones {patterns} {
    set block [ord::get_db_block]
    set through [port_cone $::env(OUTPUT_INPUTS)]
    set targets [dict create]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set targets [$inst getName] $inst
            }
        }
    }
    set moving [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} continue
            set driver ""
            set loads {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] } elseif {[$term isInputSignal]} { lappend loads [$term getInst] }
            }
            if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} continue
            set name [$driver getName]
            if {[dict exists $moving $name] || [dict exists $targets $name] || ![dict exists $through $name]} continue
            if {[$driver isDoNotTouch] || [$driver getPlacementStatus] ne "PLACED"} continue
            if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [[$driver getMaster] getName]]} continue
            set all 1
            foreach load $loads {
                if {![dict exists $targets [$load getName]] && ![dict exists $moving [$load getName]]} { set all 0; break }
            }
            if {!$all} continue
            # Only single-output gates move; the new place is the middle of the loads.
            set x 0; set y 0
            foreach load $loads { lassign [$load getLocation] lx ly; incr x $lx; incr y $ly }
            dict set moving $name [list $driver [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
            set changed 1
        }
    }
    return $moving
}
set control_moves {}


# The control hold pass mends the control registers on their own branches. Run with the
# other repairs, it inserted a buffer on the net that out_ready shares with the data
# registers' enable trees, where it cost their setup, and it slowed the port's shared
# gates, which cost every port path at SS. The nets and gates from the port up to the
# nets that reach the control gates are therefore kept as they are in that pass.
proc shared_trunk {ports cone} {
    set block [ord::get_db_block]
    set forward [dict create]
    set pending {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
    }
    # Nets of the ports' combinational fanout, each with the nets that feed its driver.
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $forward [$net getName]]} continue
        dict set forward [$net getName] $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[dict exists $cone [$inst getName]] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    # A net of that fanout with a load in the control cones, and every net behind it
    # back to the port, is shared.
    set shared [dict create]
    set pending {}
    dict for {name net} $forward {
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [dict exists $cone [[$term getInst] getName]]} { lappend pending $net; break }
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $shared [$net getName]]} continue
        dict set shared [$net getName] $net
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $forward [[$input getNet] getName]]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [dict values $shared]
}
# A gate fed by a shared net stays: moved, it lengthened that net by the 47 um to the
# registers and took 7 ps of setup at SS from every data register's port path.
if {$pass eq "control"} {
    set control_moves [control_cones $::env(OUTPUT_CONTROL_CELLS)]
    set cone $control_moves
    foreach pattern $::env(OUTPUT_CONTROL_CELLS) {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} { dict set cone [$inst getName] $inst }
        }
    }
    set shared [dict create]
    foreach net [shared_trunk $::env(OUTPUT_INPUTS) $cone] { dict set shared [$net getName] 1 }
    dict for {name entry} $control_moves {
        foreach term [[lindex $entry 0] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $shared [[$term getNet] getName]]} {
                dict unset control_moves $name
                break
            }
        }
    }
    # The buffers that the repairs before put on these branches, for hold and for setup,
    # were sized for the long wire. They are taken out, and the control hold pass puts
    # back what the registers need. A setup buffer left beside the skid register took
    # 26 ps at SS ahead of the hold buffer that the register then needed.
    set control_buffers {}
    dict for {name entry} $control_moves {
        if {[regexp {^(BUF|HB)} [[[lindex $entry 0] getMaster] getName]]} {
            lappend control_buffers $name
            dict unset control_moves $name
        }
    }
}

set trunk_nets {}
set trunk_cells {}
if {$pass eq "final_hold"} {
    foreach net [repeater_nets $::env(OUTPUT_INPUTS) {}] {
        lappend trunk_nets [$net getName]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { lappend trunk_cells [[$term getInst] getName] }
        }
    }
    puts $report [format "%-6s output %d nets of out_ready's repeater tree kept" $pass [llength $trunk_nets]]
}
if {$pass eq "control_hold"} {
    set cone [control_cones $::env(OUTPUT_CONTROL_CELLS)]
    foreach pattern $::env(OUTPUT_CONTROL_CELLS) {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} { dict set cone [$inst getName] $inst }
        }
    }
    foreach net [shared_trunk $::env(OUTPUT_INPUTS) $cone] {
        lappend trunk_nets [$net getName]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { lappend trunk_cells [[$term getInst] getName] }
        }
    }
    puts $report [format "%-6s output %d shared nets kept from out_ready: %s" $pass [llength $trunk_nets] [join $trunk_nets]]
    # The control registers' port paths keep setup to spare once their gates stand beside
    # them, so their hold is repaired with ECO_CONTROL_HOLD_UNCERTAINTY in place of the
    # clocks' own, which covers what the crosstalk check reads below this stage on them.
    foreach pattern $::env(OUTPUT_CONTROL_CELLS) {
        set_clock_uncertainty -hold $::env(ECO_CONTROL_HOLD_UNCERTAINTY) [get_pins $pattern/CLK]
    }
    set hold [worst_slack -min]
    set data_hold $::env(ECO_DATA_HOLD_MARGIN)
    foreach pattern $::env(OUTPUT_DATA_CELLS) {
        foreach pin [get_pins $pattern/D] {
            set data_hold [expr {min($data_hold, [get_property $pin slack_min])}]
        }
    }
    set hold_due [expr {$hold < $hold_margin || $data_hold < $::env(ECO_DATA_HOLD_MARGIN)}]
    puts $report [slack_line control $setup $hold]
    puts $report [format "%-6s data   worst data register hold %.1f ps against %s ps" $pass $data_hold $::env(ECO_DATA_HOLD_MARGIN)]
}

# The control registers' hold is mended with the kit's fastest drive-two buffer at their
# D pins, one at a time, each read before the next. The general repair put one RVT
# buffer ahead of both gates, and 20 more on other endpoints, for 9 ps of hold at FF and
# 33 ps of setup at SS with the crosstalk terms at 1.30 GHz; an SLVT buffer at the D pin
# gave each register 8 ps for 16 ps (run record r34).
set ::control_hold_buffer BUFx2_ASAP7_75t_SL
proc control_hold_buffers {margin} {
    set count 0
    foreach pattern $::env(OUTPUT_CONTROL_CELLS) {
        foreach pin [get_pins $pattern/D] {
            for {set step 0} {$step < 3} {incr step} {
                set slack [get_property $pin slack_min]
                if {$slack >= $margin} break
                incr count
                insert_buffer -buffer_cell $::control_hold_buffer -load_pins $pin \
                    -buffer_name control_hold$count -net_name control_hold_net$count
                puts $::report [format "%-6s hold   %s at %.1f ps: %s before it" $::pass [get_full_name $pin] $slack $::control_hold_buffer]
            }
        }
    }
}

# The data registers' port paths from out_ready read up to 14 ps less hold with the
# crosstalk terms on the flat extraction than this stage reads, where the hand-off
# constraints take the port's clock from a reference register of their own (run record
# r34). Each data register under ECO_DATA_HOLD_MARGIN gets the same buffer at its D pin,
# as long as the setup slack at SS that the setup pass wrote for it keeps
# ECO_DATA_SETUP_FLOOR per buffer, which covers the buffer's delay at SS.
proc data_hold_buffers {margin floor} {
    set setup {}
    set file [open $::env(RESULTS_DIR)/5_4_eco_output_setup.txt]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] == 2} { dict set setup {*}$line }
    }
    close $file
    set count 0
    foreach pattern $::env(OUTPUT_DATA_CELLS) {
        foreach pin [get_pins $pattern/D] {
            set name [get_full_name $pin]
            if {![dict exists $setup $name]} { error "no setup slack at SS was written for $name" }
            for {set step 1} {$step <= 3} {incr step} {
                set slack [get_property $pin slack_min]
                if {$slack >= $margin} break
                if {[dict get $setup $name] < $step * $floor} {
                    puts $::report [format "%-6s data   %s at %.1f ps: left, %.1f ps of setup at SS" $::pass $name $slack [dict get $setup $name]]
                    break
                }
                incr count
                insert_buffer -buffer_cell $::control_hold_buffer -load_pins $pin \
                    -buffer_name data_hold$count -net_name data_hold_net$count
                puts $::report [format "%-6s data   %s at %.1f ps: %s before it" $::pass $name $slack $::control_hold_buffer]
            }
        }
    }
}

set weak {}
if {$pass eq "setup"} {
    set trunk_weak [weak_drivers [spine_trunks] 8]
    set tree_weak [weak_drivers [repeater_nets $::env(NOISE_TREE_PORTS) $::env(RULE_RESET_CELLS)] 8]
    set output_weak [weak_drivers [repeater_nets $::env(OUTPUT_INPUTS) {}] 8]
    foreach name [dict keys $trunk_weak] {
        dict unset tree_weak $name
        dict unset output_weak $name
    }
    foreach entry [concat [dict values $trunk_weak] [dict values $tree_weak] [dict values $output_weak]] {
        lappend weak {*}$entry
    }

    # The output stage's enable multiplexers end the out_ready paths, where a drive-one
    # gate took 29 ps of crosstalk terms on its own. They get drive two.
    set mux_weak 0
    foreach inst [$block getInsts] {
        if {![string match $::env(OUTPUT_CELLS) [$inst getName]]} continue
        set term [$inst findITerm D]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set driver [$load getInst]
            if {![$load isOutputSignal] || [$driver isDoNotTouch]} continue
            set master [[$driver getMaster] getName]
            if {![regexp {^([A-Z0-9]+)x1_(ASAP7_75t_\w+)$} $master -> kind flavour]} continue
            if {[[ord::get_db] findMaster ${kind}x2_$flavour] eq "NULL"} continue
            lappend weak $driver ${kind}x2_$flavour
            incr mux_weak
        }
    }
    puts $report [format "%-6s noise  %d weak drivers on spine trunks, %d in the test and reset trees, %d on out_ready, %d output stage multiplexers" \
        $pass [dict size $trunk_weak] [dict size $tree_weak] [dict size $output_weak] $mux_weak]
}

# A gate that stays on a shared net drives the wire to the gates moved beside the
# registers. Left at drive two, an AND2 took 81 ps at SS on that wire, so each such
# gate gets drive four.
if {$pass eq "control"} {
    set through [port_cone $::env(OUTPUT_INPUTS)]
    set upsized {}
    dict for {name entry} $control_moves {
        foreach term [[lindex $entry 0] getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            foreach source [[$term getNet] getITerms] {
                set driver [$source getInst]
                set driver_name [$driver getName]
                if {![$source isOutputSignal] || [dict exists $control_moves $driver_name] ||
                    ![dict exists $through $driver_name] || [dict exists $upsized $driver_name] ||
                    [$driver isDoNotTouch]} continue
                if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind drive suffix flavour]} continue
                if {$drive >= 4 || [[ord::get_db] findMaster ${kind}x4${suffix}_$flavour] eq "NULL"} continue
                dict set upsized $driver_name 1
                lappend weak $driver ${kind}x4${suffix}_$flavour
            }
        }
    }
    puts $report [format "%-6s output %d gates left on the moved gates' wires get drive four: %s" $pass [dict size $upsized] [join [dict keys $upsized]]]
}

if {$setup_due || $hold_due || [llength $weak] || [llength $trim_listed] || [dict size $control_moves]} {
    # REPAIR
    # Existing cells are locked, so that legalisation moves only the new and resized ones.
    set kept {}
    foreach inst [$block getInsts] {
        dict set kept [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    set before [llength [$block getInsts]]
    global_route -start_incremental
    foreach {inst master} $weak {
        replace_cell [$inst getName] $master
    }
    if {$pass eq "control"} {
        foreach name $control_buffers {
            set inst [$block findInst $name]
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        dict set ::touched [[$other getInst] getName] [[$other getMTerm] getName] 1
                    }
                }
            }
            remove_buffers $name
        }
        puts $report [format "%-6s output %d buffers taken off the control branches: %s" $pass [llength $control_buffers] [join $control_buffers]]
    }
    # Loads are moved before their drivers are judged, so the drivers' middles are
    # taken after each move.
    dict for {name entry} $control_moves {
        set inst [lindex $entry 0]
        set x 0; set y 0; set count 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] lx ly
                incr x $lx; incr y $ly; incr count
            }
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        dict set ::moved $name 1
    }
    if {[dict size $control_moves]} {
        puts $report [format "%-6s output %d control gates moved to their loads: %s" $pass [dict size $control_moves] [join [dict keys $control_moves]]]
    }
    if {[llength $trim_listed]} {
        trim_hold_buffers $trim_listed
        puts $report [format "%-6s trim   %d of %d listed hold buffers taken out" $pass [llength $::trimmed] [llength $trim_listed]]
    }
    if {$setup_due} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_due && $pass eq "control_hold"} {
        control_hold_buffers $hold_margin
        data_hold_buffers $::env(ECO_DATA_HOLD_MARGIN) $::env(ECO_DATA_SETUP_FLOOR)
    } elseif {$hold_due} {
        if {[llength $trunk_nets]} {
            set_dont_touch [get_nets $trunk_nets]
            set_dont_touch [get_cells $trunk_cells]
        }
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
        if {[llength $trunk_nets]} {
            unset_dont_touch [get_nets $trunk_nets]
            unset_dont_touch [get_cells $trunk_cells]
        }
    }
    dict for {name place} $kept {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" &&
            [[$inst getMaster] getName] eq [lindex $place 0] && ![dict exists $::moved $name]} {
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
    # Nets with a new, resized or moved cell lose their wires, and so do the nets left on
    # the pins of a removed buffer's neighbours. The router rebuilds them from the
    # incremental guides. Every other net keeps its wires: the partitions and the tap
    # cells are fixed, and counted as changed they had sent every net on a partition pin,
    # the clock trunk among them, through the router again in each repairing pass.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $kept $name] ||
            [dict get $kept $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            dict set changed $name 1
        }
    }
    set stale {}
    dict for {name pins} $::touched {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach pin [dict keys $pins] {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} { dict set stale [[$term getNet] getName] 1 }
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set due [dict exists $stale [$net getName]]
        foreach term [$net getITerms] {
            if {$due || [dict exists $changed [[$term getInst] getName]]} {
                set due 1
                break
            }
        }
        if {$due} {
            odb::dbWire_destroy $wire
            incr rerouted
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
# SETUP OF THE DATA REGISTERS
if {$pass eq "setup"} {
    set file [open $::env(RESULTS_DIR)/5_4_eco_output_setup.txt w]
    foreach pattern $::env(OUTPUT_DATA_CELLS) {
        foreach pin [get_pins $pattern/D] {
            puts $file [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_max]]
        }
    }
    close $file
}
close $report
write_db $::env(ECO_RESULT)
