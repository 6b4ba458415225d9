# TREES BY REGION
# The builder's trees of the rx_clk domains, both their ungated branches, the reference domain's
# gated tree and the control domain are grown again by region (flow/clock_regions.tcl) and
# balanced on placement estimates, with the constraints read against the built tree.
source [file join [file dirname [info script]] clock_regions.tcl]
set region_nets [regions_build]
clock_tree_synthesis -clk_nets $region_nets {*}$::env(CTS_ARGS)
region_flatten
feed_upsize
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
clock_split $::region_split_limit
detailed_placement
regions_balance {estimate_parasitics -placement}

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree exists, and setup and hold are repaired against them.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# The side columns' correction tree came out with its latest sinks 0.27 ns above its mean, behind
# a trunk that runs out to the middle of its sinks and back, so the router's own step evens it out
# before the repairs.
if {[info exists ::env(ARRANGEMENT_TCL)] && [info exists ::env(CLOCK_REPAIR_TCL)] && $::env(CLOCK_REPAIR_TCL) ne ""} {
  source $::env(CLOCK_REPAIR_TCL)
}

# The root gates and the tx_clk and hclk muxes were held only while the tree was built, and the
# repairs below may size them and buffer the scan_en and test_mode nets that end at them. The
# rx_clk mux, the heads and their delay cells stay as designed.
unset_dont_touch [get_cells {u_*_clock.u_mux.u_cell u_*_clock.u_gate.u_cell}]

# Nets of test_mode and scan_en are constant here but switch in the other mode, so they are
# repaired for slew as well, by the router's own step where the flow names one.
if {[info exists ::env(CASE_PORTS_TCL)] && $::env(CASE_PORTS_TCL) ne ""} {
  source $::env(CASE_PORTS_TCL)
}
source [file join [file dirname [info script]] test_nets.tcl]

source [file join [file dirname [info script]] hold_pads.tcl]
set before [hold_snapshot]
repair_timing_helper {*}[hold_repair_args]
hold_record cts func $before
set ::hold_stage cts
source [file join [file dirname [info script]] shift_hold.tcl]
detailed_placement
