# CROSSTALK TERMS
# The layout program's timing counts each coupling capacitance as a grounded one
# unless its sign-off aim is set. The aim below keeps only the crosstalk terms: late
# edges slowed and early edges hastened by neighbours whose timing windows meet them,
# at the coupling that sign-off extraction gives (-coupling 2). Its fitted terms (share,
# stacks, pin resistance) and its layout parts (bare ports, trees, fences, noise cures)
# stay off, so that a slack read with these terms differs from the plain reading by
# crosstalk alone.
set_signoff_aim -coupling 2
set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 \
    -noise_cures 0 -fitted_terms 0 -crosstalk_terms 1
