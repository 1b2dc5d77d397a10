# PLAIN TIMING AGAIN
# Takes the crosstalk terms out again after tools/crosstalk_terms.tcl, with the rest of
# the aim as that file left it, so that a path can be timed with and without them in
# one session.
set_signoff_parts -crosstalk_terms 0
