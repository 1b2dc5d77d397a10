source $::env(TOP_FLOW)/partitions.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# KEPT CELLS
# The reset bypass AND keeps its cell and size, so that rst_n never enters other logic.
foreach name $::env(KEPT_CELLS) {
    set_dont_touch [get_cells $name]
}
