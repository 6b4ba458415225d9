source [file join [file dirname [info script]] padding.tcl]

# ROOTS STAY BESIDE THEIR PINS
# The tree builder moves a root mux and gate that it may touch to the middle of their sinks and
# drives them from the pin over a long buffered wire, which cost about 0.6 ns of insertion delay
# on rx_clk. Each root is held where the placement hook put it, so the tree starts at the pin.
set roots [get_cells -quiet {u_*_clock.u_mux.u_cell u_*_clock.u_gate.u_cell}]
if {[llength $roots] != 8} {
  error "clock roots: found [llength $roots] of the 8 root cells"
}
set_dont_touch $roots
