# CLOCK PATH HELPERS
# Shared by the clock paths and the clock geometry, which each define fail and read their design
# into the globals block and dbu first.
# The rising edge reaches a node on the transition with the smaller late arrival.
proc late_arrival {object} {
  set rise [get_property $object arrival_max_rise]
  set fall [get_property $object arrival_max_fall]
  if {$rise eq "" && $fall eq ""} {
    fail "no clock arrival at [get_full_name $object]"
  }
  if {$fall eq "" || ($rise ne "" && $rise <= $fall)} {
    return $rise
  }
  return $fall
}

proc port_location {name} {
  global block dbu
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc pin_location {name} {
  global dbu
  set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The input of a tree cell that carries the clock, found once per cell
proc clock_input {cell clock} {
  global clock_inputs
  set name [get_full_name $cell]
  set key "$name $clock"
  if {![info exists clock_inputs($key)]} {
    set clock_inputs($key) ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {$clock in [lmap found [get_property $input clocks] { get_full_name $found }]} {
        set clock_inputs($key) $input
        break
      }
    }
    if {$clock_inputs($key) eq ""} {
      fail "no clock input on $name"
    }
  }
  return $clock_inputs($key)
}

# DOMAIN ROOTS
# Each rx_clk domain starts below the shared root mux at its own root gate and ungated head, so
# the two domains stay apart there. The tx_clk and hclk domains, and the rx_clk domains of a
# release 1.x layout, start at a root mux of their own.
proc domain_roots {root} {
  set head [get_pins -quiet $root.u_head.u_cell/X]
  if {[llength $head]} {
    set gate [get_pins -quiet $root.u_gate.u_cell/GCLK]
    if {![llength $gate]} {
      error "no root gate under $root"
    }
    return [concat $gate $head]
  }
  set mux [get_pins -quiet $root.u_mux.u_cell/X]
  if {![llength $mux]} {
    error "no root mux or head cell under $root"
  }
  return $mux
}

# ROUTED LENGTH TO ONE LOAD
# The length along a net's routed wire from its driver to one load, not the whole net, so that a
# trunk serving many sinks is not charged to every path through it. The wire is decoded into
# segments and vias, each segment is cut where another point or a crossing wire of its layer
# lies on it, and each pin joins the segments of its own layers that its shapes touch.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set corners {}
      foreach {x y} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
        switch $orient {
          R0 { lappend corners $x $y }
          MX { lappend corners $x [expr {$height - $y}] }
          MY { lappend corners [expr {$width - $x}] $y }
          R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
          R90 { lappend corners [expr {$height - $y}] $x }
          R270 { lappend corners $y [expr {$width - $x}] }
          MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
          MXR90 { lappend corners $y $x }
          default { error "orientation $orient of [$inst getName]" }
        }
      }
      lassign $corners x1 y1 x2 y2
      lappend shapes [list [$layer getName] [expr {$left + min($x1, $x2)}] [expr {$bottom + min($y1, $y2)}] \
        [expr {$left + max($x1, $x2)}] [expr {$bottom + max($y1, $y2)}]]
    }
  }
  return $shapes
}

# Segments of a routed wire as {layer x1 y1 x2 y2}, a via as a segment of no length on each of
# its layers plus a link between the two.
proc wire_segments {wire} {
  global wire_decoder
  upvar 1 links links
  # One decoder serves every wire, since deleting one corrupted the heap.
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  $decoder begin $wire
  set segments {}
  set previous ""
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode {
      0 {
        set layer [[$decoder getLayer] getName]
        set previous ""
      }
      1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        lassign $junction([$decoder getJunctionValue]) x y
        set previous [list $x $y]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} {
          lassign $previous x0 y0
          if {$x0 != $x && $y0 != $y} {
            error "a diagonal wire on $layer"
          }
          lappend segments [list $layer $x0 $y0 $x $y]
        } else {
          lappend segments [list $layer $x $y $x $y]
        }
        set previous [list $x $y]
        set junction([$decoder getJunctionId]) $previous
      }
      6 - 7 {
        if {$opcode == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set next [expr {$layer eq $bottom ? $top : $bottom}]
        lassign $previous x y
        lappend segments [list $layer $x $y $x $y] [list $next $x $y $x $y]
        lappend links [list $layer,$x,$y $next,$x,$y]
        set layer $next
        set junction([$decoder getJunctionId]) $previous
      }
    }
  }
  return $segments
}

proc net_lengths {net driver} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set links {}
  set segments [wire_segments $wire]

  # Points where each pin meets its layers' segments
  set pins [list $driver]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    lappend points($layer) [list $x1 $y1] [list $x2 $y2]
  }
  foreach pin $pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    foreach shape [pin_shapes $pin] {
      lassign $shape layer left bottom right top
      foreach segment $segments {
        lassign $segment segment_layer x1 y1 x2 y2
        if {$segment_layer ne $layer || max($x1, $x2) < $left || min($x1, $x2) > $right
            || max($y1, $y2) < $bottom || min($y1, $y2) > $top} {
          continue
        }
        set x [expr {min(max(($left + $right) / 2, min($x1, $x2)), max($x1, $x2))}]
        set y [expr {min(max(($bottom + $top) / 2, min($y1, $y2)), max($y1, $y2))}]
        lappend points($layer) [list $x $y]
        lappend links [list pin,$name $layer,$x,$y]
      }
    }
    set pin_names($pin) $name
  }

  # Segments cut at every point and crossing of their layer
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$x1 == $x2 && $y1 == $y2} {
      continue
    }
    if {$x1 == $x2} {
      lappend vertical($layer) $segment
    } else {
      lappend horizontal($layer) $segment
    }
  }
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$x1 == $x2 && $y1 == $y2} {
      continue
    }
    set cuts {}
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach point $points($layer) {
      lassign $point x y
      if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
        lappend cuts [list $x $y]
      }
    }
    set across [expr {$x1 == $x2 ? "horizontal" : "vertical"}]
    if {[info exists ${across}($layer)]} {
      foreach other [set ${across}($layer)] {
        lassign $other - u1 v1 u2 v2
        if {$x1 == $x2} {
          if {$x1 >= min($u1, $u2) && $x1 <= max($u1, $u2) && $v1 >= $low_y && $v1 <= $high_y} {
            lappend cuts [list $x1 $v1]
          }
        } elseif {$y1 >= min($v1, $v2) && $y1 <= max($v1, $v2) && $u1 >= $low_x && $u1 <= $high_x} {
          lappend cuts [list $u1 $y1]
        }
      }
    }
    set cuts [lsort -unique -integer -index [expr {$x1 == $x2 ? 1 : 0}] $cuts]
    set last ""
    foreach point $cuts {
      lassign $point x y
      if {$last ne ""} {
        lassign $last x0 y0
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        lappend edges($layer,$x0,$y0) [list $layer,$x,$y $length]
        lappend edges($layer,$x,$y) [list $layer,$x0,$y0 $length]
      }
      set last $point
    }
  }
  foreach link $links {
    lassign $link from to
    lappend edges($from) [list $to 0]
    lappend edges($to) [list $from 0]
  }

  # Shortest lengths from the driver pin. The wire is nearly a tree, so a queue that revisits a
  # node only when its length improves settles quickly.
  set start pin,$pin_names($driver)
  set reach($start) 0
  set queue [list $start]
  while {[llength $queue]} {
    set node [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {![info exists edges($node)]} {
      continue
    }
    foreach edge $edges($node) {
      lassign $edge next length
      set candidate [expr {$reach($node) + $length}]
      if {![info exists reach($next)] || $candidate < $reach($next)} {
        set reach($next) $candidate
        lappend queue $next
      }
    }
  }
  set lengths {}
  foreach pin [lrange $pins 1 end] {
    set node pin,$pin_names($pin)
    if {[info exists reach($node)]} {
      dict set lengths $pin_names($pin) [expr {$reach($node) / $dbu}]
    } else {
      dict set lengths $pin_names($pin) unreached
    }
  }
  return $lengths
}

# Routed length from a driver pin to a load pin of its net: a figure in microns, "unrouted" for a
# net without a wire, or "unreached" where the wire does not join the two pins.
proc routed_length {driver load} {
  global net_length_cache
  set driver_term [sta::sta_to_db_pin [get_pins $driver]]
  set load_term [sta::sta_to_db_pin [get_pins $load]]
  set net [$driver_term getNet]
  set key [$net getName]
  if {![info exists net_length_cache($key)]} {
    set net_length_cache($key) [net_lengths $net $driver_term]
  }
  if {$net_length_cache($key) eq ""} {
    return unrouted
  }
  set name [[$load_term getInst] getName]/[[$load_term getMTerm] getName]
  if {![dict exists $net_length_cache($key) $name]} {
    return unreached
  }
  return [dict get $net_length_cache($key) $name]
}
