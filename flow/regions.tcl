source [file join [file dirname [info script]] floorplan.tcl]

# PLACEMENT REGIONS
# Exclusive regions hold a group of registers in a set place; other cells stay outside them.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set members {}
  foreach pattern $patterns {
    set found [lmap inst [$block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
    if {![llength $found]} {
      error "regions: no instance matches $pattern"
    }
    lappend members {*}$found
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] instances"
}

# The correction and estimator reset and stop synchronizers sit in the west half of the south
# strip, on the ungated branch of the rx_clk tree and within the insertion reach of its pin.
set west [expr {$core_x0 + $core_width / 4}]
set strip [expr {$core_y0 + 20}]
fence rx_synchronizers [list [expr {$west - 15}] $strip [expr {$west + 15}] [expr {$strip + 15}]] {u_cor_reset.* u_est_reset.* u_cor_stop.u_stop_sync.* u_est_stop.u_stop_sync.*}
