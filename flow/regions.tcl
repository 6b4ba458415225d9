source [file join [file dirname [info script]] floorplan.tcl]

source [file join [file dirname [info script]] fence.tcl]

# The correction and estimator reset and stop synchronizers sit in the west half of the south
# strip, on the ungated branch of the rx_clk tree and within the insertion reach of its pin.
set west [expr {$core_x0 + $core_width / 4}]
set strip [expr {$core_y0 + 20}]
fence rx_synchronizers [list [expr {$west - 15}] $strip [expr {$west + 15}] [expr {$strip + 15}]] {u_cor_reset.* u_est_reset.* u_cor_stop.u_stop_sync.* u_est_stop.u_stop_sync.*}
