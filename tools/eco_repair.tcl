# ECO REPAIR ON PLACEMENT ESTIMATES (laypnr repair_timing, repair_design)
# Hold in shift mode at ff with ECO_HOLD_MARGIN first, since a bus input reached a changed cone
# 19 ps short of hold in shift, then slew and capacitance in the functional mode. Slew keeps 15%
# of each limit in hand, because a new net repaired to the limit on these estimates came out at
# 0.776 ns against 0.75 once routed. Only the nets and ends that miss get cells. The release's cells are held against resizing, so that none of
# them grows into its neighbours, and the tree is left as it is.
set touchable {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    lappend touchable $inst
  }
}
set ::clock_tree_built 1
source $::env(ECO_SHIFT_SDC)
source $::env(ECO_SET_RC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -match_cell_footprint
delete_clock [get_clocks scan_clk]
source $::env(ECO_FUNC_SDC)
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 15
foreach inst $touchable {
  $inst setDoNotTouch 0
}
