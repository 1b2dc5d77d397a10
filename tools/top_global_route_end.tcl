source $::env(TOP_FLOW)/global_route_report.tcl

# The later stages read the crosstalk terms from the database again.
set_signoff_parts -crosstalk_terms 1
