# SHIFT-MODE HOLD
# In shift every domain runs on scan_clk, so the crossings between domains become paths of one clock
# into the synchronizers' first stages, which are plain flops off the chains. The shift constraints
# are read over the functional ones for a hold repair, and the functional ones are then read again.
# The functional clocks stop at the root muxes meanwhile, and the shift port delays replace theirs.

# The cells this repair adds are held, because the later setup repair of the functional mode,
# which sees no hold need on these paths, sized them up and took 1.5 ns out of a crossing that
# had 1.41 ns of shift hold slack after the clock tree (same layout, ss).
proc hold_cells {} {
  lmap inst [[ord::get_db_block] getInsts] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }
}
set earlier [hold_cells]

set before [hold_snapshot]
source $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[hold_repair_args]
hold_record $::hold_stage shift $before

set added 0
foreach inst [hold_cells] {
  if {$inst ni $earlier} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "shift hold: $added cells added and held"
delete_clock [get_clocks scan_clk]
source $::env(FUNC_SDC_FILE)
