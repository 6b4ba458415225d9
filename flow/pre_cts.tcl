source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set roots [get_cells -quiet {u_rx_clock_mux.u_cell u_*_clock.u_mux.u_cell u_*_clock.u_gate.u_cell u_*_clock.u_head.u_cell}]
if {[llength $roots] != 9} {
  error "clock roots: found [llength $roots] of the 9 root cells"
}

# RX_CLK PIN TO ITS MUX
# The pin drives the one rx_clk mux directly. Left free, that net got a clkbuf_4 of its own from
# the tree builder in r09 (0.21 ns at ss), ahead of every rx_clk sink, so it is held.
set pin_net [get_nets -of_objects [get_ports rx_clk]]
if {[llength [get_pins -of_objects $pin_net -filter "direction==input"]] != 1} {
  error "clock roots: rx_clk drives more than its mux"
}
set_dont_touch $pin_net

# The mux drives the two root gates and the two heads over a few microns. The builder padded the
# heads' side of that net with three buffers (0.73 ns) to balance the domains, so it is held too.
set root_net [get_nets -of_objects [get_pins u_rx_clock_mux.u_cell/X]]
if {[llength [get_pins -of_objects $root_net -filter "direction==input"]] != 4} {
  error "clock roots: the rx_clk mux drives more than the two gates and two heads"
}
set_dont_touch $root_net

# SCAN_CLK BALANCE IN SHIFT
# In shift every domain runs on scan_clk through its own root mux, and the tester times its ports
# against the mean arrival at their registers. The control and reference trees are about 1.4 and
# 1.2 ns shorter than the rx_clk trees, so delay cells of about 0.85 ns each at ss go ahead of
# their muxes.
set scan_delays {u_ctl_clock.u_mux.u_cell 3 u_ref_clock.u_mux.u_cell 1}
set held {}
if {[info exists ::env(ARRANGEMENT_TCL)]} {
  source [file join [file dirname [info script]] cluster_floorplan.tcl]
}
foreach {mux count} $scan_delays {
  set box [[$block findInst $mux] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set name [lindex [split $mux .] 0]
  for {set index 0} {$index < $count} {incr index} {
    lappend held [insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
      -load_pins [get_pins $mux/A1] -location $location \
      -buffer_name ${name}_scan_delay -net_name ${name}_scan]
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

# UNGATED BRANCHES
# Each rx_clk domain's ungated branch (reset and stop synchronizers, handshake receivers, FIFO read
# sides) leaves its head cell one stage below the mux, while its gated sinks sit behind the root
# gate and a deeper tree. Left to the tree builder, the branch arrived up to 1.9 ns early or was
# padded with chains of single-load buffers. A held buffer below each head starts the branch, which
# is grown by region after the main tree and balanced with the gated sinks by held delay cells
# (flow/clock_regions.tcl). Sized by hand instead (clkdlybuf4s25_1 and clkdlybuf4s50_2 on layout
# b3 of run r16), the cells stayed fixed while the gated trees moved by up to 0.35 ns.
set ungated_delays {u_cor_clock sky130_fd_sc_hd__clkbuf_4 u_est_clock sky130_fd_sc_hd__clkbuf_4}
foreach {root master} $ungated_delays {
  set head [get_pins $root.u_head.u_cell/X]
  set loads [get_pins -of_objects [get_nets -of_objects $head] -filter "direction==input"]
  set box [[$block findInst $root.u_head.u_cell] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 3}]]
  lappend held [insert_buffer -buffer_cell $master -load_pins $loads -location $location \
    -buffer_name ${root}_free_delay -net_name ${root}_free]
  set_dont_touch [get_nets -of_objects $head]
}

if {![info exists ::env(ARRANGEMENT_TCL)]} {
  # ESTIMATOR BRANCH NORTH OF THE CARRIER-MEMORY ROW
  # The shadow set and the receive memory's read port lie north of the carrier-memory row, across it
  # from the estimator's other sinks. Left to the tree builder, their branch climbed the row's middle
  # gap from the estimator channel, padded by detours there, and its sinks came last (3.55 ns). Each
  # estimator root net drives these sinks through a buffer of its own at the west end of the row's
  # north edge, so that their branch runs from the pin along the correction band.
  source [file join [file dirname [info script]] floorplan.tcl]
  set free_net [get_nets -of_objects [lindex $loads 0]]
  foreach {net name} [list [get_nets -of_objects [get_pins u_est_clock.u_gate.u_cell/GCLK]] est_gated_north $free_net est_free_north] {
    set north {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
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
