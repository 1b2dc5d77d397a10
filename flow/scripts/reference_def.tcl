# The netlist, linked against the cell, SRAM and partition views and written unplaced.
# Checks that read only the netlist take it in place of a layout.
foreach lef $::env(REFERENCE_LEFS) {
    read_lef $lef
}
read_verilog $::env(REFERENCE_NETLIST)
link_design rpe_top
write_def $::env(REFERENCE_DEF)
