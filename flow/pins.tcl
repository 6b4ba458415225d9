source [file join [file dirname [info script]] floorplan.tcl]

# PORT ORDER BY SIDE
# West and east pins sit on met3 tracks, north and south pins on met2 tracks.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {![llength $found]} {
      error "pin placement: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc place_side {side names from to} {
  set block [ord::get_db_block]
  set die_x1 [expr {double([[$block getDieArea] xMax]) / [$block getDefUnits]}]
  set die_y1 [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
  set count [llength $names]
  if {$side in {west east}} {
    set layer met3
    set pitch 0.68
    set offset 0.34
    set size {1.0 0.3}
  } else {
    set layer met2
    set pitch 0.46
    set offset 0.23
    set size {0.28 1.0}
  }
  set step [expr {($to - $from) / max(1, $count)}]
  if {$step < 2 * $pitch} {
    error "pin placement: $count pins do not fit between $from and $to on the $side side"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      west { set location [list 0 $along] }
      east { set location [list $die_x1 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST: RECEIVE IN, BETWEEN THE RECEIVE MEMORY AND THE CARRIER-MEMORY ROW
place_side west [port_names {rx_tdata[*] rx_tvalid rx_tready}] [expr {$carrier_top + 10}] [expr {$rx_y - 10}]

# The receive clock enters beside the carrier-memory row and runs in its outer channel.
place_side west [port_names rx_clk] $carrier_y $carrier_top

# EAST: CORRECTED OUT, ACROSS THE CORRECTION BAND
place_side east [port_names {cor_tdata[*] cor_tvalid cor_tready}] [expr {$carrier_top + 10}] [expr {$core_y1 - $reference_strip}]

# NORTH: CARRIER STREAMS, EACH OVER ITS OWN QUARTER, TX_CLK AT THE CENTRE
set quarter [expr {$core_width / 4}]
set centre [expr {$core_x0 + $core_width / 2}]
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set from [expr {$core_x0 + $carrier * $quarter + 20}]
  set to [expr {$core_x0 + ($carrier + 1) * $quarter - 20}]
  place_side north [port_names [list car${carrier}_tdata\[*\] car${carrier}_tvalid]] $from $to
}
place_side north [port_names tx_clk] [expr {$centre - 5}] [expr {$centre + 5}]

# SOUTH: AHB, CLOCKS, RESETS, STOPS AND TEST, UNDER THE CONTROL REGION
set south_ports [port_names {hclk hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready hreadyout hresp hrdata[*]
  hresetn ctl_rst_n ctl_stop ref_rst_n ref_stop cor_rst_n cor_stop est_rst_n est_stop
  scan_clk test_mode scan_en scan_in[*] scan_out[*]}]
place_side south $south_ports [expr {$gram_x1 + 20}] [expr {$core_x1 - 20}]

# Every port must have a place
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin placement: port [get_name $port] has no side"
  }
}
