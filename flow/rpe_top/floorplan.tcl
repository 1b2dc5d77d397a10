source $::env(TOP_FLOW)/partitions.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
