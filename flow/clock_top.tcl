# HELD TOP OF THE RX_CLK TREES (CLOCK_TOP=designed)
# Attempt v3 of run r11, kept so that it can be built again: the builder still padded the
# ungated branch below the delay cells, and the correction domain came out at 3.10-4.10 ns.
# The ungated branch of each rx_clk domain (reset and stop synchronizers, handshake receivers,
# FIFO read sides) leaves the root mux ahead of the root gate. Left to the tree builder, it was
# padded with a chain of single-load buffers on the mux net, up to 1.2 ns, and came last in its
# domain. Here the mux drives only the root gate and delay cells that stand in for the root gate
# and a local gate, held with the mux net, and the builder grows the ungated tree below them.
set stand_in sky130_fd_sc_hd__clkdlybuf4s25_2
set held_nets {}
foreach {root name} {u_cor_clock cor u_est_clock est} {
  set mux_output [get_pins $root.u_mux.u_cell/X]
  set gate_input [get_pins $root.u_gate.u_cell/CLK]
  set mux_net [get_nets -of_objects $mux_output]
  set free [lmap pin [get_pins -of_objects $mux_net -filter "direction==input"] {
    expr {[get_full_name $pin] eq [get_full_name $gate_input] ? [continue] : $pin}
  }]
  lappend held_nets $mux_net
  if {![llength $free]} continue

  set box [[sta::sta_to_db_inst [get_cells -of_objects $mux_output]] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set first [insert_buffer -buffer_cell $stand_in -load_pins $free -location $location \
    -buffer_name ${name}_free_root -net_name ${name}_free_root]
  set second [insert_buffer -buffer_cell $stand_in -load_pins $free -location $location \
    -buffer_name ${name}_free_gate -net_name ${name}_free_gate]
  lappend held $first $second
  lappend held_nets [get_nets -of_objects [get_pins [$first getName]/X]]
}
set_dont_touch $held_nets
