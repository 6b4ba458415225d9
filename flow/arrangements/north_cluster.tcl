# ARRANGEMENT: NORTH CLUSTER
# rx_clk enters at the middle of the south edge. The eight macros form one compact cluster of
# three rows under the reference strip, and all rx_clk logic lies in the band between the cluster
# and the south edge. The capture memories fill the two lower rows with their correction clock
# pins on the side towards the pin, and the Gram memories the top row.
set gap 60.0
set cluster_width [expr {2 * $small_sram_width + $large_sram_width + 2 * $gap}]
set column0 [expr {$core_x0 + ($core_width - $cluster_width) / 2}]
set column1 [expr {$column0 + $small_sram_width + $gap}]
set column2 [expr {$column1 + $small_sram_width + $gap}]

set row2 [expr {[top_on_routing_grid [expr {$core_y1 - 160}]] - $small_sram_height}]
set row1 [expr {$row2 - $gap - $small_sram_height}]
set row0 [expr {[top_on_routing_grid [expr {$row1 - $gap}]] - $large_sram_height}]

set macros [list \
  u_ref_mem0.u_macro $small_sram R0 $column0 $row0 \
  u_ref_mem1.u_macro $small_sram R0 $column1 $row0 \
  u_rx_mem.u_macro $large_sram R0 $column2 $row0 \
  u_ref_mem2.u_macro $small_sram R0 $column0 $row1 \
  u_ref_mem3.u_macro $small_sram R0 $column1 $row1 \
  u_gram_mem0.u_macro $small_sram R0 $column2 $row1 \
  u_gram_mem1.u_macro $small_sram R0 $column0 $row2 \
  u_gram_mem2.u_macro $small_sram R0 $column1 $row2]

# PINS
set centre [expr {$core_x0 + $core_width / 2}]
set pins [list \
  south rx_clk [expr {$centre - 5}] [expr {$centre + 5}] \
  west {rx_tdata[*] rx_tvalid rx_tready} [expr {$core_y0 + 140}] [expr {$row0 - 20}] \
  east {cor_tdata[*] cor_tvalid cor_tready} [expr {$core_y0 + 140}] [expr {$row0 - 20}]]
lappend pins south {hclk hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready hreadyout hresp hrdata[*]
  hresetn ctl_rst_n ctl_stop ref_rst_n ref_stop} [expr {$core_x0 + 40}] [expr {$centre - 30}]
lappend pins south {cor_rst_n cor_stop est_rst_n est_stop scan_clk test_mode scan_en scan_in[*] scan_out[*]} \
  [expr {$centre + 30}] [expr {$core_x1 - 40}]

# REGIONS
# The rx_clk reset and stop synchronizers sit beside the pin, on the ungated branch. Each
# reference builder stays under its carrier's quarter of the north edge.
set fences [list \
  rx_synchronizers [list [expr {$centre + 40}] [expr {$core_y0 + 20}] [expr {$centre + 80}] [expr {$core_y0 + 40}]] \
    {u_cor_reset.* u_est_reset.* u_cor_stop.u_stop_sync.* u_est_stop.u_stop_sync.*}]
set builder_strip_y0 [expr {$row2 + $small_sram_height + 20}]
