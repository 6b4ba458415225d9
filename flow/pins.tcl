source [file join [file dirname [info script]] floorplan.tcl]

source [file join [file dirname [info script]] pin_sides.tcl]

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
