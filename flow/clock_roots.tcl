# CLOCK ROOTS BESIDE THEIR PINS
# Global placement pulls each root mux towards test_mode and scan_clk in the south-east, so the
# functional clock first runs across the die and the tree comes back, which costs the insertion
# delay its margin. Each mux, root gate and head is moved beside its clock pin, and the legalizer
# puts them on the nearest free sites.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc pin_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock roots: no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Root cell, its clock pin, and its step from the pin into the core (um). The rx_clk mux sits at
# the pin, with the correction domain's gate and head west of it towards the filter and the
# estimator's east towards the solver.
set roots {
  u_rx_clock_mux.u_cell rx_clk {0 6}
  u_cor_clock.u_gate.u_cell rx_clk {-14 12}
  u_cor_clock.u_head.u_cell rx_clk {-7 12}
  u_est_clock.u_gate.u_cell rx_clk {7 12}
  u_est_clock.u_head.u_cell rx_clk {14 12}
  u_ref_clock.u_mux.u_cell tx_clk {0 -12}
  u_ref_clock.u_gate.u_cell tx_clk {4 -12}
  u_ctl_clock.u_mux.u_cell hclk {0 12}
  u_ctl_clock.u_gate.u_cell hclk {4 12}
}
foreach {cell pin step} $roots {
  lassign [pin_centre $block $pin] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) + round([lindex $step 0] * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) + round([lindex $step 1] * $dbu)}]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "clock roots: no instance $cell"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
