# MACROS BY LIST
# Places each macro of a list of name, master, orientation and lower-left corner, and fails on a
# macro that the list misses. Returns the names placed.
proc place_listed_macros {placements} {
  set block [ord::get_db_block]
  set placed {}
  foreach {name master orientation x y} $placements {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "macro placement: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "macro placement: $name is a [[$inst getMaster] getName], not a $master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $name
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
      error "macro placement: [$inst getName] has no place in the floorplan"
    }
  }
  return $placed
}

# KEEP-OUTS
# A hard blockage around each macro keeps cells off its pins, and the tap step cuts the rows there.
proc macro_keepouts {names} {
  set block [ord::get_db_block]
  set margin [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * [$block getDefUnits])}]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}
