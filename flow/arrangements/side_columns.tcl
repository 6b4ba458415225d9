# ARRANGEMENT: SIDE COLUMNS
# rx_clk enters at the middle of the south edge. The rx_clk logic fills the middle of the south
# half, the correction logic west of the pin and the estimator east of it, within about 1.5 mm of
# the pin. The capture memories stand in a column at the west edge, the receive memory and the
# Gram memories in one at the east edge, each turned so that its nearer clock pin faces the pin.
# Both columns keep a channel at the die edges for the port pins there, so that repair can
# buffer the read data of the lowest capture memory, whose port-1 edge faces the south edge.
set channel 50.0
set edge_channel 40.0
set west_x [expr {$core_x0 + $edge_channel}]
set east_x [expr {$core_x1 - $edge_channel - $small_sram_width}]
set large_x [expr {$core_x1 - $edge_channel - $large_sram_width}]

set bottom_y [expr {$core_y0 + $edge_channel}]
set west_rows [list $bottom_y]
for {set index 1} {$index < 4} {incr index} {
  lappend west_rows [row_above [expr {[lindex $west_rows end] + $small_sram_height}] $channel $small_sram_height]
}
set east_rows [list $bottom_y]
lappend east_rows [row_above [expr {$bottom_y + $large_sram_height}] 60.0 $small_sram_height]
for {set index 2} {$index < 4} {incr index} {
  lappend east_rows [row_above [expr {[lindex $east_rows end] + $small_sram_height}] $channel $small_sram_height]
}

set macros [list \
  u_ref_mem0.u_macro $small_sram R180 $west_x [lindex $west_rows 0] \
  u_ref_mem1.u_macro $small_sram R180 $west_x [lindex $west_rows 1] \
  u_ref_mem2.u_macro $small_sram R180 $west_x [lindex $west_rows 2] \
  u_ref_mem3.u_macro $small_sram R180 $west_x [lindex $west_rows 3] \
  u_rx_mem.u_macro $large_sram R0 $large_x [lindex $east_rows 0] \
  u_gram_mem0.u_macro $small_sram MX $east_x [lindex $east_rows 1] \
  u_gram_mem1.u_macro $small_sram MX $east_x [lindex $east_rows 2] \
  u_gram_mem2.u_macro $small_sram MX $east_x [lindex $east_rows 3]]

# PINS
# The receive ports enter in the lowest channel of the west column, the corrected-out ports in
# the channel above the receive memory.
set centre [expr {$core_x0 + $core_width / 2}]
set rx_low [expr {[lindex $west_rows 0] + $small_sram_height}]
set cor_low [expr {[lindex $east_rows 0] + $large_sram_height}]
set pins [list \
  south rx_clk [expr {$centre - 5}] [expr {$centre + 5}] \
  west {rx_tdata[*] rx_tvalid rx_tready} [expr {$rx_low + 2}] [expr {[lindex $west_rows 1] - 2}] \
  east {cor_tdata[*] cor_tvalid cor_tready} [expr {$cor_low + 2}] [expr {[lindex $east_rows 1] - 2}]]
lappend pins south {hclk hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready hreadyout hresp hrdata[*]
  hresetn ctl_rst_n ctl_stop ref_rst_n ref_stop} [expr {$west_x + $small_sram_width + 20}] [expr {$centre - 30}]
lappend pins south {cor_rst_n cor_stop est_rst_n est_stop scan_clk test_mode scan_en scan_in[*] scan_out[*]} \
  [expr {$centre + 30}] [expr {$large_x - 20}]

# REGIONS
# The rx_clk reset and stop synchronizers sit beside the pin, on the ungated branch. Each
# reference builder stays under its carrier's quarter of the north edge, since the FIFO write
# sides would otherwise pull it into the rx_clk logic, 1.5 mm from its ports.
# A spread build (make spread) moves that region up by one row.
set synchronizer_y [expr {$core_y0 + 20 + ([info exists ::env(PERTURB)] && $::env(PERTURB) eq "rows" ? 2.72 : 0)}]
set fences [list \
  rx_synchronizers [list [expr {$centre + 40}] $synchronizer_y [expr {$centre + 80}] [expr {$synchronizer_y + 20}]] \
    {u_cor_reset.* u_est_reset.* u_cor_stop.u_stop_sync.* u_est_stop.u_stop_sync.*}]
set builder_strip_y0 [expr {max([lindex $west_rows 3] + $small_sram_height, [lindex $east_rows 3] + $small_sram_height) + 20}]

# SCAN_CLK BALANCE IN SHIFT
# scan_clk enters beside the rx_clk root, so in shift the rx_clk trees came 1.5 ns before the
# reference tree, whose mux lies 2 mm away at the north edge, and the port hold repair put 5 ns of
# delay cells on the carrier inputs. Delay cells of about 0.85 ns each at ss go ahead of the muxes:
# one for the rx_clk mux, which serves both rx_clk domains, none for the reference domain and two
# for the control domain.
set scan_delays {u_rx_clock_mux.u_cell 1 u_ref_clock.u_mux.u_cell 0 u_ctl_clock.u_mux.u_cell 2}
