source [file join [file dirname [info script]] cluster_floorplan.tcl]
source [file join [file dirname [info script]] pin_sides.tcl]

foreach {side patterns from to} $pins {
  place_side $side [port_names $patterns] $from $to
}

# NORTH: CARRIER STREAMS, EACH OVER ITS OWN QUARTER, TX_CLK AT THE CENTRE
set quarter [expr {$core_width / 4}]
for {set carrier 0} {$carrier < 4} {incr carrier} {
  place_side north [port_names [list car${carrier}_tdata\[*\] car${carrier}_tvalid]] \
    [expr {$core_x0 + $carrier * $quarter + 20}] [expr {$core_x0 + ($carrier + 1) * $quarter - 20}]
}
set centre [expr {$core_x0 + $core_width / 2}]
place_side north [port_names tx_clk] [expr {$centre - 5}] [expr {$centre + 5}]

# Every port must have a place
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin placement: port [get_name $port] has no side"
  }
}
