source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set roots [get_cells -quiet {u_*_clock.u_mux.u_cell u_*_clock.u_gate.u_cell}]
if {[llength $roots] != 8} {
  error "clock roots: found [llength $roots] of the 8 root cells"
}

# RX_CLK PORT BUFFER
# rx_clk feeds both of its roots, and a port that meets more than one cell needs a buffer of its
# own, which sits between the two muxes.
set x 0.0
set y 0.0
foreach root {u_cor_clock u_est_clock} {
  set box [[$block findInst $root.u_mux.u_cell] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
}
set held [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -load_pins [get_pins {u_cor_clock.u_mux.u_cell/A0 u_est_clock.u_mux.u_cell/A0}] \
  -location [list $x $y] -buffer_name rx_clk_port -net_name rx_clk_roots]

# Left free, the net to the two muxes got a clkbuf_4 of its own from the tree builder (0.21 ns at
# ss on the first build of the bus front's handshake), ahead of every rx_clk sink. It is held as
# inserted, as in r08, where the builder had left it alone.
set_dont_touch [get_nets -of_objects [get_pins [$held getName]/X]]

# SCAN_CLK BALANCE IN SHIFT
# In shift every domain runs on scan_clk through its own root mux, and the tester times its ports
# against the mean arrival at their registers. The control and reference trees are about 1.4 and
# 1.2 ns shorter than the rx_clk trees, and scan_clk reaches the control mux 1.7 ns before the
# others from the south pins, so delay cells of about 0.85 ns each at ss go ahead of those two
# muxes: three for control, one for reference. Four for control put its registers 0.59 ns after
# the mean of the port registers (5.58 ns at ss).
set scan_delays {u_ctl_clock 3 u_ref_clock 1}
if {[info exists ::env(ARRANGEMENT_TCL)]} {
  source [file join [file dirname [info script]] cluster_floorplan.tcl]
}
foreach {root count} $scan_delays {
  set box [[$block findInst $root.u_mux.u_cell] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    lappend held [insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
      -load_pins [get_pins $root.u_mux.u_cell/A1] -location $location \
      -buffer_name ${root}_scan_delay -net_name ${root}_scan]
  }
}

# SCAN_CLK TO THE ROOT MUXES
# In the functional mode scan_clk is a data net, so later repairs resized and loaded its buffers
# after the shift-mode hold pass had timed against them. Its nets and cells from the port to the
# four muxes are held from here on, so that the shift balance set above stays as built.
set scan_nets [get_nets scan_clk]
set scan_cells {}
set pending $scan_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      lappend scan_cells $cell
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      lappend scan_nets $output
      lappend pending $output
    }
  }
}
set_dont_touch $scan_nets
set_dont_touch $scan_cells
puts "scan_clk: [llength $scan_nets] nets and [llength $scan_cells] cells held"

if {[info exists ::env(CLOCK_TOP_TCL)] && $::env(CLOCK_TOP_TCL) ne ""} {
  source $::env(CLOCK_TOP_TCL)
} elseif {![info exists ::env(ARRANGEMENT_TCL)]} {
  # ESTIMATOR BRANCH NORTH OF THE CARRIER-MEMORY ROW
  # The shadow set and the receive memory's read port lie north of the carrier-memory row, across it
  # from the estimator's other sinks. Left to the tree builder, their branch climbed the row's middle
  # gap from the estimator channel, padded by detours there, and its sinks came last (3.55 ns). Each
  # estimator root net drives these sinks through a buffer of its own at the west end of the row's
  # north edge, so that their branch runs from the pin along the correction band.
  source [file join [file dirname [info script]] floorplan.tcl]
  foreach {pin name} {u_est_clock.u_gate.u_cell/GCLK est_gated_north u_est_clock.u_mux.u_cell/X est_free_north} {
    set north {}
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==input"] {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
      if {[$box yMin] > $carrier_top * $dbu} {
        lappend north $load
      }
    }
    if {[llength $north]} {
      lappend held [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $north \
        -location [list [expr {$core_x0 + 30}] [expr {$carrier_top + 10}]] -buffer_name $name -net_name ${name}_clock]
    }
  }
}

# ROOTS STAY BESIDE THEIR PINS
# The tree builder moves a root mux and gate that it may touch to the middle of their sinks and
# drives them from the pin over a long buffered wire, which cost about 0.6 ns of insertion delay
# on rx_clk. Each root is held where the placement hook put it, so the tree starts at the pin,
# and the cells above are held so that repair keeps them.
set_dont_touch $roots
foreach inst $held {
  set_dont_touch [get_cells [$inst getName]]
}
