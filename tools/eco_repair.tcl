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

# Only nets that the ECO made or changed take repair cells: those of its new cells, those that it
# extended and those that lost their wires. Every other net is held for the repair, since a 0.1 ns
# margin over the whole design padded release paths that meet hold narrowly (carrier 3's input).
set eco_nets {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set eco_nets [$iterm getNet] 1 }
  }
}
foreach name [eco_changes extended] {
  dict set eco_nets [$block findNet $name] 1
}
# The clock branch's new net has no wire yet either, and stays with the tree.
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ne "CLOCK"} { dict set eco_nets $net 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $eco_nets $net]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco placement: [dict size $eco_nets] nets open to repair, [llength $held_nets] held"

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
foreach net $held_nets {
  $net setDoNotTouch 0
}
