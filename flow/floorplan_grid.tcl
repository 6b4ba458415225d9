# CORE BOX, SITE AND MACRO SIZES
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set core_x0 [expr {double([$core_box xMin]) / $dbu}]
set core_y0 [expr {double([$core_box yMin]) / $dbu}]
set core_x1 [expr {double([$core_box xMax]) / $dbu}]
set core_y1 [expr {double([$core_box yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site_width 0.46

set small_sram_width 479.78
set small_sram_height 397.5
set large_sram_width 683.1
set large_sram_height 416.54

# Global routing cells are 6.9 um high here. A macro whose top edge sits about 0.8 um above a
# cell boundary leaves that cell usable, where 2.5 to 3.6 um above one overflowed.
proc top_on_routing_grid {top} {
  expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}
}

proc on_site_grid {x origin pitch} {
  expr {$origin + round(($x - $origin) / $pitch) * $pitch}
}
