# CLOCK NETS HELD AS SPECIAL NETS
# The router leaves special nets and their shapes as they are, and its ECO passes otherwise move
# clock trunks, so the routing of every clock net is copied into special wiring for the routing
# steps of the ECO and handed back afterwards. A clock net that gained a sink stays a plain net,
# so that the router extends its wires to the new pin.
proc hold_clock_nets {block extended} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {[$net getName] in $extended} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "clock hold: [llength $held] clock nets held as special nets"
  return $held
}

proc release_clock_nets {held} {
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "clock hold: net [$net getName] was routed while it was held"
    }
    $wire attach $net
  }
  puts "clock hold: [llength $held] clock nets released with their own wires"
}

# Wires of the ECO beside a clock wire add to its load, and the correction domain met its
# insertion limit by 3 ps. The global router therefore gets no room for the ECO's nets in the
# gcells that a held clock wire runs through, on that wire's layer, within AREA. Crossings on the
# other layers stay free.
proc clear_clock_gcells {block held area} {
  lassign $area x0 y0 x1 y1
  set regions 0
  foreach entry $held {
    set special [lindex $entry 2]
    foreach box [$special getWires] {
      if {[$box isVia]} continue
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      set dbu [$block getDefUnits]
      set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
        -layer [[$box getTechLayer] getName] -adjustment 1.0
      incr regions
    }
  }
  puts "clock hold: $regions clock wires closed to the ECO's global routes"
}
