# PORT BUFFERS
# The timing-driven passes of global placement keep their repairs, and one of them took
# the buffer off out_ready, whose input budget leaves it the least slack. Inputs are
# buffered again here, which leaves every input that has its buffer alone.
buffer_ports -inputs

# SPARE CELLS
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# Buffers added at the ports and the spare cells get their supplies here.
global_connect

# KEPT CELLS
# The reset bypass AND keeps its cell and size from here on, so that rst_n never enters
# other logic. Set after port buffering, which leaves a port alone that meets a kept cell.
foreach name $::env(KEPT_CELLS) {
    set_dont_touch [get_cells $name]
}
source $::env(FLOW_SCRIPTS)/check_macros.tcl
set ::env(POWER_GRID_CHECK_ARGS) -floorplanning
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
source $::env(FLOW_SCRIPTS)/check_timing_setup.tcl

# PIN SIDES
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}
dict for {edge patterns} $::env(PORT_EDGES) {
    foreach port [$block getBTerms] {
        set name [$port getName]
        set listed 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} continue
        set box [$port getBBox]
        switch $edge {
            north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
            east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        }
        if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED} || !$on_edge} {
            lappend faults "$name is not on the $edge edge"
        }
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "Pins: $fault"
    }
    error "[llength $faults] ports off their edges"
}
puts "Pins: every port on its planned edge"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
