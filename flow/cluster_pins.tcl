source [file join [file dirname [info script]] cluster_floorplan.tcl]
source [file join [file dirname [info script]] pin_sides.tcl]

foreach {side patterns from to} $pins {
  place_side $side [port_names $patterns] $from $to
}

# Every port must have a place
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin placement: port [get_name $port] has no side"
  }
}
