# SCAN FLOP SWAP
# Scan insertion replaces flops here, once the floorplan exists and before the grid is built.
if {[info exists ::env(SCAN_SWAP_TCL)] && $::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}
