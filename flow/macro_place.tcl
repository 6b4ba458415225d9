source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] macro_common.tcl]

# Each macro by instance name, master and orientation, with its lower-left corner
set placements [list \
  u_ref_mem0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R180 [lindex $carrier_x 0] $carrier_y \
  u_ref_mem1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX [lindex $carrier_x 1] $carrier_y \
  u_ref_mem2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX [lindex $carrier_x 2] $carrier_y \
  u_ref_mem3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX [lindex $carrier_x 3] $carrier_y \
  u_rx_mem.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 MX $core_x0 $rx_y \
  u_gram_mem0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R0 [lindex $gram_x 0] $gram_y \
  u_gram_mem1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R0 [lindex $gram_x 1] $gram_y \
  u_gram_mem2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R0 [lindex $gram_x 2] $gram_y]

set placed [place_listed_macros $placements]
macro_keepouts $placed

# CHANNELS
# Cells placed in the channels between macros crowd their mouths and global routing overflows
# there, so each channel and 20 um beyond its ends carry a soft blockage that leaves room for buffers.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

set mouth 20.0
set edges [concat $core_x0 [lmap x $carrier_x { list $x [expr {$x + $small_sram_width}] }] $core_x1]
set edges [join $edges]
foreach {left right} $edges {
  soft_blockage $left [expr {max($core_y0, $carrier_y - $mouth)}] $right [expr {min($core_y1, $carrier_top + $mouth)}]
}
foreach {left right} [lrange [join [lmap x $gram_x { list $x [expr {$x + $small_sram_width}] }]] 1 end-1] {
  soft_blockage $left [expr {max($core_y0, $gram_y - $mouth)}] $right [expr {min($core_y1, $gram_top + $mouth)}]
}
