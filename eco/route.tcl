# ECO ROUTING
# Only the nets that the ECO changed have no wires. They are routed with every clock net held as
# a special net, then antennas are repaired the same way, and the clock nets get their own wires
# back unchanged.
source $::env(ECO_LOAD_TCL)
source [file join [file dirname [info script]] clock_hold.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Nets without wires
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend eco_nets $net
}
puts "eco route: [llength $eco_nets] nets without wires"

set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(ECO_GLOBAL_ROUTE_TCL)

# Clock nets held, but for those that gained a sink
set extended [eco_changes extended]
set held [hold_clock_nets $block $extended]

# Layers of the nets that the ECO routes or extends, by the router's own command. The clock
# branch's new net takes the clock layers instead.
set branch_nets [lmap net $eco_nets { expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]} }]
set eco_route_nets [concat [lmap net $eco_nets { expr {[$net getSigType] eq "CLOCK" ? [continue] : [$net getName]} }] $extended]
source $::env(ECO_NET_LAYERS_TCL)

# GLOBAL AND DETAILED ROUTES
global_route -start_incremental
global_route -end_incremental
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
detailed_route {*}$route_args

# NETS BESIDE HELD CLOCK WIRES
# An ECO net on met1 or met2 that runs within 0.7 um of a held clock wire of its own layer for
# more than 5 um couples several fF into that clock net. Such nets lose their wires and are routed
# again on met2 and met3. For that pass each held clock wire on these layers is widened by 0.2 um
# a side on met2 and 0.15 um on met3, which blocks the track beside it, while the clock rule's
# spacing (0.64 and 0.705 um) keeps the release's own wires further off.
proc beside_run {block wire clock_shapes layers} {
  set run 0
  foreach item [eco_wire_items $wire] {
    if {[lindex $item 0] ni $layers} continue
    lassign $item layer x0 y0 x1 y1
    foreach clock [dict get $clock_shapes $layer] {
      lassign $clock cx0 cy0 cx1 cy1
      set gap_x [expr {max($x0, $cx0) - min($x1, $cx1)}]
      set gap_y [expr {max($y0, $cy0) - min($y1, $cy1)}]
      if {$gap_x < 0 && $gap_y >= 0 && $gap_y < 700} { incr run [expr {-$gap_x}] }
      if {$gap_y < 0 && $gap_x >= 0 && $gap_x < 700} { incr run [expr {-$gap_y}] }
    }
  }
  return $run
}
set clock_shapes [dict create met1 {} met2 {} met3 {}]
foreach entry $held {
  lassign $entry net wire special
  foreach sbox [$special getWires] {
    if {[$sbox isVia]} continue
    set layer [[$sbox getTechLayer] getName]
    if {[dict exists $clock_shapes $layer]} {
      dict lappend clock_shapes $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set dbu [$block getDefUnits]
set signal_nets [lmap net $eco_nets { expr {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" ? $net : [continue]} }]
set beside {}
foreach net $signal_nets {
  set run [beside_run $block [$net getWire] $clock_shapes {met1 met2}]
  if {$run > 5 * $dbu} {
    lappend beside [$net getName]
    puts "eco route: [$net getName] runs [format %.1f [expr {double($run) / $dbu}]] um beside held clock wires"
  }
}
puts "eco route: [llength $beside] nets beside held clock wires routed again on met2 and met3"
if {[llength $beside]} {
  set widenings {met2 200 met3 150}
  set widened {}
  foreach entry $held {
    lassign $entry net wire special
    foreach sbox [$special getWires] {
      if {[$sbox isVia]} continue
      set layer [$sbox getTechLayer]
      if {![dict exists $widenings [$layer getName]]} continue
      set widening [dict get $widenings [$layer getName]]
      lappend widened [odb::dbSBox_create $special $layer [expr {[$sbox xMin] - $widening}] [expr {[$sbox yMin] - $widening}] \
        [expr {[$sbox xMax] + $widening}] [expr {[$sbox yMax] + $widening}] NONE]
    }
  }
  global_route -start_incremental
  eco_net_layers met2-met3 $beside
  foreach name $beside {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  foreach name $beside {
    set net [$block findNet $name]
    set run [beside_run $block [$net getWire] $clock_shapes {met1 met2 met3}]
    puts "eco route: $name now runs [format %.1f [expr {double($run) / $dbu}]] um beside held clock wires"
  }
  foreach sbox $widened {
    odb::dbSBox_destroy $sbox
  }
}

# ANTENNAS
# Only bridges on higher metal, since the fill leaves no room for diodes.
set passes 0
while {[check_antennas] && $passes < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr passes
}
if {[check_antennas]} {
  error "eco route: antenna violations remain after $passes rounds of bridges"
}

release_clock_nets $held
write_db $::env(ECO_OUTPUT)
