foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# The core is sized for the flops as the floorplan holds them, after the scan swap.
if {[info exists ::env(SCAN_SWAP_TCL)] && $::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}

# AREAS
set block [ord::get_db_block]
set units [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set site_height [expr {double([$site getHeight]) / $units}]
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $site_height) * $site_height}]

# The carrier-memory row is the widest thing in the floorplan.
set row_width $::env(CARRIER_ROW_WIDTH)
if {$width < $row_width} {
  error "core width [format %.2f $width] um is below the carrier-memory row of $row_width um\
    (standard cells [format %.0f $cell_area] um2): the floorplan does not fit"
}

# DIE
# The margin is a whole number of sites and rows, so the rows start on the die's own grid.
set margin_x [expr {round($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(FLOORPLAN_MARGIN) / $site_height) * $site_height}]
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set out [open $::env(CORE_AREA_FILE) w]
puts $out "# standard cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts $out "# utilization [format %.4f [expr {($cell_area + $macro_area) / ($width * $height)}]], aspect [format %.4f [expr {$width / $height}]]"
puts $out "export CORE_AREA = [lmap value $core {format %.3f $value}]"
puts $out "export DIE_AREA = [lmap value $die {format %.3f $value}]"
close $out
puts "core [format %.2f $width] x [format %.2f $height] um, standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
