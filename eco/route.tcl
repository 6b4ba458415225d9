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
