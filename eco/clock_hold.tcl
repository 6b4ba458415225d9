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
    foreach item [eco_wire_items $wire] {
      if {[lindex $item 0] in {via block_via}} {
        lassign $item kind name x y
        odb::dbSBox_create $special [eco_item_via $block $item] $x $y NONE
      } else {
        lassign $item layer x0 y0 x1 y1
        odb::dbSBox_create $special [[[$block getDb] getTech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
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
