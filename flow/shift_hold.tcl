# SHIFT-MODE HOLD
# In shift every domain runs on scan_clk, so the crossings between domains become paths of one clock
# into the synchronizers' first stages, which are plain flops off the chains. The shift constraints
# are read over the functional ones for a hold repair, and the functional ones are then read again.
# The functional clocks stop at the root muxes meanwhile, and the shift port delays replace theirs.
source $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
delete_clock [get_clocks scan_clk]
source $::env(FUNC_SDC_FILE)
