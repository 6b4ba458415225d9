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

# SPREAD BUILDS
# A spread build perturbs the kept layout as a later change would (make spread). This one adds a
# register beside one of the capture block's, on the same clock net and data, with nothing on its
# output.
if {[info exists ::env(PERTURB)] && $::env(PERTURB) eq "register"} {
  set block [ord::get_db_block]
  set model [lindex [lmap inst [$block getInsts] {
    expr {[string match {u_capture.accept_history*} [$inst getName]] ? $inst : [continue]}
  }] 0]
  if {$model eq ""} {
    error "spread: no capture register to copy"
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]
  set added [odb::dbInst_create $block $master u_capture.spread_register]
  [$added findITerm CLK] connect [[$model findITerm CLK] getNet]
  [$added findITerm D] connect [[$model findITerm D] getNet]
  puts "spread: u_capture.spread_register added on the clock of [$model getName]"
}
