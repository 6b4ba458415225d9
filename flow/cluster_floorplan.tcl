# FLOORPLAN GEOMETRY OF REVISION 1.1
# The core box and the grid rules shared by every macro arrangement, then the arrangement itself.
source [file join [file dirname [info script]] floorplan_grid.tcl]

set small_sram sky130_sram_1kbyte_1rw1r_32x256_8
set large_sram sky130_sram_2kbyte_1rw1r_32x512_8

# Lower edge of a macro row that sits above another row's top with a channel between them
proc row_above {top channel height} {
  expr {[top_on_routing_grid [expr {$top + $channel + $height + 6.9}]] - $height}
}

source $::env(ARRANGEMENT_TCL)
