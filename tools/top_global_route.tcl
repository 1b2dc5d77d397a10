# GLOBAL ROUTE TERMS
# Global routing's repair reads coupling from estimated routes. With the crosstalk terms
# there, its hold repair put 985 buffers on 20 endpoints, most on the return trunks into
# the up station, and the routed extraction showed them to be mostly unneeded. The terms
# are therefore off for this stage's repair, and the routed repair stage closes crosstalk
# on extracted wires.
source $::env(TOP_FLOW)/route_rules.tcl
set_signoff_parts -crosstalk_terms 0
