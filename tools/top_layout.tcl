# CROSSTALK REPAIR
# The router's repair sharpens the edges of every net into or over a hardened block
# against crosstalk, which no limit of this design asks for. At the top that was about
# 2,600 buffers on the spine, so it is turned off here, ahead of timing-driven placement.
# The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
