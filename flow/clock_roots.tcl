# CLOCK ROOTS BESIDE THEIR PINS
# Global placement pulls each root mux towards test_mode and scan_clk in the south-east, so the
# functional clock first runs across the die and the tree comes back, which costs the insertion
# delay its margin. Each mux and root gate is moved beside its clock pin, and the legalizer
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

# Root, clock pin, and the step from the pin into the core (um)
set roots {
  u_cor_clock rx_clk {12 6}
  u_est_clock rx_clk {12 -6}
  u_ref_clock tx_clk {0 -12}
  u_ctl_clock hclk {0 12}
}
foreach {root pin step} $roots {
  lassign [pin_centre $block $pin] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) + round([lindex $step 0] * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) + round([lindex $step 1] * $dbu)}]
  set offset 0
  foreach cell {u_mux.u_cell u_gate.u_cell} {
    set inst [$block findInst $root.$cell]
    if {$inst eq "NULL"} {
      error "clock roots: no instance $root.$cell"
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + round(4 * $dbu)}]
  }
}
