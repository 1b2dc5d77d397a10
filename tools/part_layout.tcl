# CROSSTALK TERMS
# Repairs from timing-driven placement on see the delay that switching neighbours add
# or take away, so that paths which meet only with coupling counted as ground are
# repaired where they miss. The setting is kept in the database for the later stages.
source [file join [file dirname [info script]] crosstalk_terms.tcl]
