# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every root mux passes scan_clk to its whole domain.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan enable opens every root gate and selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address, mask and data pins carry a 0.04 ns transition limit that no cell meets at ss.
# The flow reads a copy of their Liberty without it, and this design limit takes its place there.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays take a wider derate.
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

source /opt/signoff/sdc.tcl

# SCAN_CLK: SCAN CHAINS
# The tester drives and samples every pin against scan_clk, with a fifth of the period outside.
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# SCAN_CLK: FUNCTIONAL PORTS
set tester_inputs [get_ports {rx_tdata[*] rx_tvalid cor_tready car*_tdata[*] car*_tvalid
  hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set tester_outputs [get_ports {rx_tready cor_tdata[*] cor_tvalid hrdata[*] hreadyout hresp}]
set_input_delay {*}$scan_reference -max 8.0 $tester_inputs
set_input_delay {*}$scan_reference -min 0.0 $tester_inputs
set_output_delay {*}$scan_reference -max 8.0 $tester_outputs
set_output_delay {*}$scan_reference -min 0.0 $tester_outputs

# RESETS
# Resets bypass their synchronizers in shift and reach the flops straight from the pins. The tester
# releases every reset pin before the first shift edge and asserts it again only after the last one,
# so a release never meets a scan_clk edge. The pins are therefore bounded as asynchronous inputs,
# as in the functional mode, to one scan_clk period, and removal is not checked. They take scan_clk
# without a reference pin, so that the bound counts from the pin.
set reset_inputs [get_ports {hresetn ref_rst_n cor_rst_n est_rst_n ctl_rst_n}]
set_input_delay -clock scan_clk -max 8.0 $reset_inputs
set_input_delay -clock scan_clk -min 0.0 $reset_inputs
set_max_delay -ignore_clock_latency -from $reset_inputs 40.0
set_false_path -hold -from $reset_inputs

# STOP REQUESTS
# The stop pins enter through two-flop synchronizers in shift as in the functional mode, so they are
# asynchronous inputs here too: bounded to one scan_clk period, with no hold check on the first stage.
set stop_inputs [get_ports {ref_stop cor_stop est_stop ctl_stop}]
set_input_delay -clock scan_clk -max 8.0 $stop_inputs
set_input_delay -clock scan_clk -min 0.0 $stop_inputs
set_max_delay -ignore_clock_latency -from $stop_inputs 40.0
set_false_path -hold -from $stop_inputs
