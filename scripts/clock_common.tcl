# CLOCK PATH HELPERS
# Shared by the clock paths and the clock geometry, which each define fail and read their design
# into the globals block and dbu first.
# The rising edge reaches a node on the transition with the smaller late arrival.
proc late_arrival {object} {
  set rise [get_property $object arrival_max_rise]
  set fall [get_property $object arrival_max_fall]
  if {$rise eq "" && $fall eq ""} {
    fail "no clock arrival at [get_full_name $object]"
  }
  if {$fall eq "" || ($rise ne "" && $rise <= $fall)} {
    return $rise
  }
  return $fall
}

proc port_location {name} {
  global block dbu
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# DOMAIN ROOTS
# Each rx_clk domain starts below the shared root mux at its own root gate and ungated head, so
# the two domains stay apart there. The tx_clk and hclk domains, and the rx_clk domains of a
# release 1.x layout, start at a root mux of their own.
proc domain_roots {root} {
  set head [get_pins -quiet $root.u_head.u_cell/X]
  if {[llength $head]} {
    set gate [get_pins -quiet $root.u_gate.u_cell/GCLK]
    if {![llength $gate]} {
      error "no root gate under $root"
    }
    return [concat $gate $head]
  }
  set mux [get_pins -quiet $root.u_mux.u_cell/X]
  if {![llength $mux]} {
    error "no root mux or head cell under $root"
  }
  return $mux
}
