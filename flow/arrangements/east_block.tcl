# ARRANGEMENT: EAST BLOCK
# rx_clk enters at the middle of the west edge. The correction logic lies north of it and the
# estimator south of it, both in the west half, so that every rx_clk register sits within about
# 1.6 mm of the pin. The eight macros form one block of two columns in the east half, the capture
# memories in its upper rows beside the correction logic and the Gram memories in its lower rows
# beside the estimator. Each capture memory keeps port 0 on its west edge, towards the logic.
set channel 50.0
set east_x [expr {$core_x1 - $small_sram_width}]
set west_x [expr {$east_x - 60.0 - $small_sram_width}]
set large_x [expr {$east_x - 60.0 - $large_sram_width}]

set row4 $core_y0
set row3 [row_above [expr {$row4 + $small_sram_height}] $channel $small_sram_height]
set row2 [row_above [expr {$row3 + $small_sram_height}] $channel $small_sram_height]
set row1 [row_above [expr {$row2 + $small_sram_height}] $channel $large_sram_height]
set block_top [expr {$row1 + $large_sram_height}]

set macros [list \
  u_rx_mem.u_macro $large_sram R0 $large_x $row1 \
  u_ref_mem0.u_macro $small_sram MX $east_x $row1 \
  u_ref_mem1.u_macro $small_sram MX $west_x $row2 \
  u_ref_mem2.u_macro $small_sram MX $east_x $row2 \
  u_ref_mem3.u_macro $small_sram R0 $west_x $row3 \
  u_gram_mem0.u_macro $small_sram R0 $east_x $row3 \
  u_gram_mem1.u_macro $small_sram MX $west_x $row4 \
  u_gram_mem2.u_macro $small_sram MX $east_x $row4]

# PINS
set rx_clk_y 960.0
set pins [list \
  west rx_clk [expr {$rx_clk_y - 5}] [expr {$rx_clk_y + 5}] \
  west {rx_tdata[*] rx_tvalid rx_tready} [expr {$rx_clk_y + 40}] [expr {$rx_clk_y + 440}] \
  east {cor_tdata[*] cor_tvalid cor_tready} [expr {$block_top + 20}] [expr {$core_y1 - 10}]]
lappend pins south {hclk hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready hreadyout hresp hrdata[*]
  hresetn ctl_rst_n ctl_stop ref_rst_n ref_stop cor_rst_n cor_stop est_rst_n est_stop
  scan_clk test_mode scan_en scan_in[*] scan_out[*]} [expr {$core_x0 + 20}] [expr {$large_x - 40}]

# REGIONS
# The rx_clk reset and stop synchronizers sit beside the pin, on the ungated branch. The output
# buffer with the corrected-out port registers stays beside the correction logic, and its port
# nets run to the east edge through buffers.
set fences [list \
  rx_synchronizers [list [expr {$core_x0 + 40}] [expr {$rx_clk_y - 30}] [expr {$core_x0 + 80}] [expr {$rx_clk_y - 10}]] \
    {u_cor_reset.* u_est_reset.* u_cor_stop.u_stop_sync.* u_est_stop.u_stop_sync.*} \
  output_buffer [list [expr {$large_x - 320}] [expr {$row1 + 40}] [expr {$large_x - 60}] [expr {$row1 + 240}]] \
    {u_out_buffer.*}]
