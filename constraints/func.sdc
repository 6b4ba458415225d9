# CLOCKS
create_clock -name rx_clk -period 10.851 [get_ports rx_clk]
create_clock -name tx_clk -period 10.851 [get_ports tx_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3255 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk tx_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the root muxes pass the functional clocks and the root gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable is held low, so the root gates and scan flops take functional data.
set_case_analysis 0 [get_ports scan_en]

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

# RX_CLK: RECEIVE IN AND CORRECTED OUT
set rx_reference [at_mean_arrival rx_clk]
set_input_delay {*}$rx_reference -max 4.9 [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay {*}$rx_reference -min 0.0 [get_ports {rx_tdata[*] rx_tvalid}]
set_output_delay {*}$rx_reference -max 4.9 [get_ports rx_tready]
set_output_delay {*}$rx_reference -min 0.0 [get_ports rx_tready]
set_output_delay {*}$rx_reference -max 4.3 [get_ports {cor_tdata[*] cor_tvalid}]
set_output_delay {*}$rx_reference -min 0.0 [get_ports {cor_tdata[*] cor_tvalid}]
set_input_delay {*}$rx_reference -max 4.3 [get_ports cor_tready]
set_input_delay {*}$rx_reference -min 0.0 [get_ports cor_tready]

# TX_CLK: CARRIER STREAMS
set tx_reference [at_mean_arrival tx_clk]
set carrier_inputs [get_ports {car0_* car1_* car2_* car3_*}]
set_input_delay {*}$tx_reference -max 6.0 $carrier_inputs
set_input_delay {*}$tx_reference -min 0.0 $carrier_inputs

# HCLK: AHB-LITE
set hclk_reference [at_mean_arrival hclk]
# hresetn is AHB-Lite's HRESETn, released synchronously to hclk by the system, and it resets the
# bus front's flops directly, so its recovery and removal there are timed as those of a bus input.
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_reference -max 10.0 $bus_inputs
set_input_delay {*}$hclk_reference -min 0.0 $bus_inputs
set_output_delay {*}$hclk_reference -max 10.0 $bus_outputs
set_output_delay {*}$hclk_reference -min 0.0 $bus_outputs

# CROSSINGS BETWEEN ASYNCHRONOUS CLOCKS
# Every crossing goes through a two-flop synchronizer, as a Gray pointer, a level or a four-phase handshake with its
# data held until acknowledged. Each is bounded to one period of the faster clock, so that pointer
# bits and held words settle within one capture cycle, and hold is not checked between unrelated clocks.

# Envelope FIFOs: write pointers and held envelopes into the correction domain
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk] 10.851
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]

# Envelope FIFOs: read pointers, resets and overflow acknowledges back to the reference domain
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk] 10.851
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]

# Command handshakes from the control domain, with their held words
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rx_clk] 10.851
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rx_clk]

# Acknowledges and held responses back to the control domain
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks hclk] 10.851
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks hclk]

# RESETS AND STOP REQUESTS
# Resets assert asynchronously and release through each domain's synchronizer, and stop requests
# enter through synchronizers. Only the wire from each pin to its synchronizer is bounded, to one
# period of the fastest clock as for the crossings, since the pins sit on the south edge and the
# reference synchronizers about 2 mm north of them. Hold is not checked, since it has no meaning
# for an asynchronous pin. The pins take their domain's clock without a reference pin, so that the
# bound counts from the pin.
set_input_delay -clock tx_clk 0.0 [get_ports {ref_rst_n ref_stop}]
set_input_delay -clock rx_clk 0.0 [get_ports {cor_rst_n cor_stop est_rst_n est_stop}]
set_input_delay -clock hclk 0.0 [get_ports {ctl_rst_n ctl_stop}]
set async_inputs [get_ports {ref_rst_n ref_stop cor_rst_n cor_stop est_rst_n est_stop ctl_rst_n ctl_stop}]
set_max_delay -ignore_clock_latency -from $async_inputs 10.851
set_false_path -hold -from $async_inputs
