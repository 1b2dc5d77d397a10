# The reference netlist, linked against the cell, SRAM and partition views and written
# unplaced. Checks that read only the netlist take it in place of a layout.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design rpe_top
write_def $::env(ECO_REFERENCE_DEF)
