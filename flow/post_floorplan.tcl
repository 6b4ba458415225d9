# SCAN FLOP SWAP
# Scan insertion replaces flops here, once the floorplan exists and before the grid is built.
if {[info exists ::env(SCAN_SWAP_TCL)] && $::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}

# HEADS OF THE UNGATED BRANCHES
# Timing-driven placement removes the buffers that synthesis left, and the head cell of each rx_clk
# domain's ungated branch is a buffer, so it is held from here on.
set heads [get_cells -quiet u_*_clock.u_head.u_cell]
if {[llength $heads] != 2} {
  error "post floorplan: found [llength $heads] of the 2 head cells"
}
set_dont_touch $heads
