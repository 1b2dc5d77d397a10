# Under -gui an error leaves the window open and the program running, and the exit status
# is 0 whatever exit is given. Every error ends the program here, and the caller looks for
# the last line.
if {[catch {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]

    proc instance {name} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "no instance $name in the layout"
        }
        return $inst
    }

    # HIGHLIGHTS
    # Loop logic in the first highlight group, its registers in the second, the warped-depth
    # SRAMs in the third.
    set list [open $::env(LOOP_CELLS)]
    set count 0
    while {[gets $list line] >= 0} {
        lassign [split $line] kind name
        gui::highlight_inst [[instance $name] getName] [dict get {logic 0 register 1} $kind]
        incr count
    }
    close $list
    if {!$count} {
        error "the loop cell list is empty"
    }
    foreach inst [$block getInsts] {
        if {[string match u_depth_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 2
        }
    }

    # PICTURE
    # Routing and fill would hide the cells. Under -gui the view is fitted first, because
    # save_image fails to write before it.
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    gui::fit
    save_image -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 500 \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE_PNG)
} message]} {
    puts "Error: $message"
    exit 1
}
puts "ANALYSES DONE"
exit
