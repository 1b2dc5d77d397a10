# LIBRARIES
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}

# ROUTED DESIGN
# The parasitics are read ahead of the constraints, so that the mean clock arrival that
# the port delays refer to is measured on the routed tree.
read_db $::env(HANDOFF_SOURCE).odb
read_spef $::env(HANDOFF_SOURCE).spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_OUT)
