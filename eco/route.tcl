# ECO ROUTING
# Only the nets that the ECO changed have no wires. They are routed with every clock net held as
# a special net, then antennas are repaired the same way, and the clock nets get their own wires
# back unchanged.
source $::env(ECO_LOAD_TCL)
source [file join [file dirname [info script]] clock_hold.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Nets without wires and the area of their pins
set unrouted 0
set eco_nets {}
set xs {}
set ys {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
  lappend eco_nets $net
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr {50 * [$block getDefUnits]}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "eco route: $unrouted nets without wires"

set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(ECO_GLOBAL_ROUTE_TCL)
set extended {}
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] \n] {
  lassign [split $line \t] kind name
  if {$kind eq "extended"} { lappend extended $name }
}
close $changes
set held [hold_clock_nets $block $extended]
clear_clock_gcells $block $held $area

# SPACING BESIDE THE LATEST CLOCK BRANCH
# The wires of the ECO cross the rx_clk trunk and the leaves of the correction domain's latest
# branch, which met its insertion limit by 3 ps. The signal nets listed in ECO_SPACED_NETS ran
# closest beside that branch, and they are routed again at three times the spacing, which takes
# more capacitance off the branch than the crossings add.
set spaced {}
if {[info exists ::env(ECO_SPACED_NETS)] && [file exists $::env(ECO_SPACED_NETS)]} {
  set list [open $::env(ECO_SPACED_NETS)]
  set spaced [lsearch -all -inline -not [split [read $list] \n] {}]
  close $list
}
if {[llength $spaced]} {
  create_ndr -name eco_clear -spacing *3
}
foreach name $spaced {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco route: spaced net $name is not in the design"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  assign_ndr -ndr eco_clear -net $name
}
puts "eco route: [llength $spaced] nets beside the latest clock branch routed again at three times the spacing"

# Layers of the nets that the ECO routes or extends, by the router's own command
set eco_route_nets [concat [lmap net $eco_nets { $net getName }] $extended]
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
