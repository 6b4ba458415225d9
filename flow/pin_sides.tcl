# PORT ORDER BY SIDE
# West and east pins sit on met3 tracks, north and south pins on met2 tracks.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {![llength $found]} {
      error "pin placement: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc place_side {side names from to} {
  set block [ord::get_db_block]
  set die_x1 [expr {double([[$block getDieArea] xMax]) / [$block getDefUnits]}]
  set die_y1 [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
  set count [llength $names]
  if {$side in {west east}} {
    set layer met3
    set pitch 0.68
    set offset 0.34
    set size {1.0 0.3}
  } else {
    set layer met2
    set pitch 0.46
    set offset 0.23
    set size {0.28 1.0}
  }
  set step [expr {($to - $from) / max(1, $count)}]
  if {$step < 2 * $pitch} {
    error "pin placement: $count pins do not fit between $from and $to on the $side side"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      west { set location [list 0 $along] }
      east { set location [list $die_x1 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
