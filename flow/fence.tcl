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
