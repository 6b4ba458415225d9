# CLOCK BRANCH OF THE CORRECTION DOMAIN'S LATEST SINKS
# The branch that feeds the filter's total gate leaves its old parent net and hangs on a tap cell
# under a nearer trunk of the same tree. The old parent keeps only the wire that its other loads
# use, and the tap is drawn into the trunk's own wiring as a via stack and a short stub, so that
# neither net is routed again. Only the new net from the tap to the branch is left to the router.
source $::env(ECO_LOAD_TCL)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

set branch_cell [$block findInst $::env(ECO_BRANCH_CELL)]
set tap_net [$block findNet $::env(ECO_TAP_NET)]
set root_gate [$block findInst $::env(ECO_ROOT_GATE)]
set tap_master [[ord::get_db] findMaster $::env(ECO_TAP_MASTER)]
foreach {name object} [list ECO_BRANCH_CELL $branch_cell ECO_TAP_NET $tap_net ECO_ROOT_GATE $root_gate ECO_TAP_MASTER $tap_master] {
  if {$object eq "NULL"} { error "eco branch: $name $::env($name) not found" }
}
set branch_input [eco_pin $branch_cell input]
set old_net [$branch_input getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco branch: net [$net getName] has no driver"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SENSE OF THE TAP
# The tap net must lie below the root gate, on a tree cell's output, with an even number of
# inversions from the gate.
set inversions 0
set net $tap_net
set depth 0
while {1} {
  set cell [[driver_of $net] getInst]
  if {$cell eq $root_gate} break
  if {[string match *inv* [[$cell getMaster] getName]]} { incr inversions }
  set net [[eco_pin $cell input] getNet]
  if {[incr depth] > 20} { error "eco branch: [$tap_net getName] does not reach the root gate" }
}
if {$depth == 0} { error "eco branch: the tap net is the root gate's output" }
if {$inversions % 2} { error "eco branch: [$tap_net getName] is $inversions inversions from the root gate" }
puts "eco branch: tap net [$tap_net getName], $depth cells and $inversions inversions below the root gate"

# WIRE SHAPES AND THEIR REBUILDING
# The stage writes wires again from technology vias only.
proc wire_items {wire} {
  set items [eco_wire_items $wire]
  if {[lsearch -index 0 -exact $items block_via] >= 0} { error "eco branch: block vias are not handled" }
  return $items
}

proc item_boxes {item} {
  global block
  eco_item_boxes $block $item
}

proc touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# A wire is written again from its shapes, each segment or patch as a path of its own, and read
# back: any difference in the shapes stops the stage.
proc write_wire {net items} {
  global tech
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind name x y
      set via [$tech findVia $name]
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      continue
    }
    lassign $item name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    $encoder newPath $layer ROUTED
    if {$y1 - $y0 == $width && $x1 - $x0 > $width} {
      set y [expr {($y0 + $y1) / 2}]
      $encoder addPoint [expr {$x0 + $half}] $y
      $encoder addPoint [expr {$x1 - $half}] $y
    } elseif {$x1 - $x0 == $width && $y1 - $y0 > $width} {
      set x [expr {($x0 + $x1) / 2}]
      $encoder addPoint $x [expr {$y0 + $half}]
      $encoder addPoint $x [expr {$y1 - $half}]
    } else {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
  }
  $encoder end
  set written [lsort [wire_items $wire]]
  if {$written ne [lsort $items]} {
    error "eco branch: the wire of [$net getName] reads back other shapes than were written"
  }
}

# CUT FROM THE OLD PARENT
# The shapes that the old parent's remaining pins need are those on the shortest chains of
# touching shapes from the driver to each load. What the cut pin reaches without passing them
# served only the branch and is taken off.
proc pin_boxes {iterm} {
  set box [$iterm getBBox]
  lmap layer {li1 met1} { list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}

proc at_pin {item pins} {
  foreach box [item_boxes $item] {
    foreach pin $pins {
      if {[touch $box $pin]} { return 1 }
    }
  }
  return 0
}

set cut_pin [pin_boxes $branch_input]
set cut_pin_name [pin_name $branch_input]
$branch_input disconnect
set items [wire_items [$old_net getWire]]
set count [llength $items]
for {set i 0} {$i < $count} {incr i} {
  set links($i) {}
}
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set linked 0
    foreach a [item_boxes [lindex $items $i]] {
      foreach b [item_boxes [lindex $items $j]] {
        if {[touch $a $b]} { set linked 1 }
      }
    }
    if {$linked} {
      lappend links($i) $j
      lappend links($j) $i
    }
  }
}

proc shortest_chains {sources} {
  upvar 1 links links count count
  set from {}
  set queue $sources
  foreach source $sources { dict set from $source -1 }
  while {[llength $queue]} {
    set item [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach next $links($item) {
      if {![dict exists $from $next]} {
        dict set from $next $item
        lappend queue $next
      }
    }
  }
  return $from
}

set driver_pin [pin_boxes [driver_of $old_net]]
set sources {}
for {set i 0} {$i < $count} {incr i} {
  if {[at_pin [lindex $items $i] $driver_pin]} { lappend sources $i }
}
set from [shortest_chains $sources]
set needed [dict create]
foreach iterm [$old_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set reached 0
  for {set i 0} {$i < $count} {incr i} {
    if {![at_pin [lindex $items $i] [pin_boxes $iterm]] || ![dict exists $from $i]} continue
    set reached 1
    for {set step $i} {$step >= 0} {set step [dict get $from $step]} {
      dict set needed $step 1
    }
  }
  if {!$reached} { error "eco branch: [pin_name $iterm] is not reached by the wire of [$old_net getName]" }
}
foreach source $sources { dict set needed $source 1 }

set dead [dict create]
set queue {}
for {set i 0} {$i < $count} {incr i} {
  if {[at_pin [lindex $items $i] $cut_pin] && ![dict exists $needed $i]} {
    dict set dead $i 1
    lappend queue $i
  }
}
while {[llength $queue]} {
  set item [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach next $links($item) {
    if {[dict exists $needed $next] || [dict exists $dead $next]} continue
    dict set dead $next 1
    lappend queue $next
  }
}
set kept {}
for {set i 0} {$i < $count} {incr i} {
  if {![dict exists $dead $i]} { lappend kept [lindex $items $i] }
}
set cut_length 0
foreach item $items {
  if {[lsearch -exact $kept $item] < 0 && [lindex $item 0] ne "via"} {
    lassign $item layer x0 y0 x1 y1
    set cut_length [expr {$cut_length + max($x1 - $x0, $y1 - $y0)}]
  }
}
write_wire $old_net $kept
set removed_items [lmap item $items { expr {[lsearch -exact $kept $item] < 0 ? $item : [continue]} }]
puts "eco branch: [$branch_cell getName] cut from [$old_net getName], [expr {[llength $items] - [llength $kept]}] of [llength $items] shapes removed ([format %.1f [expr {double($cut_length) / $dbu}]] um)"

# TAP SITE
# The ECO takes the site and stub height that the branch-only reference chose on release 1.1's
# full wiring, so that both layouts carry the same tap. Its own search would see fewer wires,
# since the nets that the ECO changes have none yet, and can choose another site.
set reference_site {}
if {[info exists ::env(ECO_TAP_SITE)] && $::env(ECO_TAP_SITE) ne ""} {
  set reference [open $::env(ECO_TAP_SITE)]
  foreach line [split [read $reference] \n] {
    lassign [split $line \t] key value
    if {$key eq "tap_site"} { set reference_site $value }
  }
  close $reference
  if {[llength $reference_site] != 4} { error "eco branch: $::env(ECO_TAP_SITE) gives no tap_site" }
  puts "eco branch: tap site taken from the reference: $reference_site"
}
# The tap cell goes where fill stands under a vertical met4 segment of the trunk, nearest the
# branch cell. Its input is reached from the trunk by a via down to met3, a met3 stub, a via stack
# down to the pin, and a met2 jog where the stub cannot lie at the pin's height.
set target [$branch_input getBBox]
set target_x [expr {([$target xMin] + [$target xMax]) / 2}]
set target_y [expr {([$target yMin] + [$target yMax]) / 2}]
set trunks {}
foreach item [wire_items [$tap_net getWire]] {
  lassign $item layer x0 y0 x1 y1
  if {$layer ne "met4" || $y1 - $y0 < 10 * $dbu} continue
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {max($y0 + $dbu, min($y1 - $dbu, $target_y))}]
  lappend trunks [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $x $y0 $y1]
}
if {![llength $trunks]} { error "eco branch: [$tap_net getName] has no met4 trunk" }
lassign [lindex [lsort -real -index 0 $trunks] 0] trunk_distance trunk_x trunk_y0 trunk_y1
puts "eco branch: trunk at x [expr {double($trunk_x) / $dbu}] um from y [expr {double($trunk_y0) / $dbu}] to [expr {double($trunk_y1) / $dbu}] um"

# Obstacles on met1 to met3 near the trunk, from every wire and special wire
set reach [expr {40 * $dbu}]
set window [list [expr {$trunk_x - $reach}] [expr {max($trunk_y0, $target_y - $reach)}] \
  [expr {$trunk_x + $reach}] [expr {min($trunk_y1, $target_y + $reach)}]]
proc in_window {box} {
  global window
  lassign $box layer x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  expr {$layer in {met1 met2 met3} && $x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}
}
set obstacles {}
foreach net [$block getNets] {
  if {$net eq $tap_net} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    lassign $window wx0 wy0 wx1 wy1
    if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
      foreach item [wire_items $wire] {
        foreach box [item_boxes $item] {
          if {[in_window $box]} { lappend obstacles $box }
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach sbox [$special getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          set shifted [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[in_window $shifted]} { lappend obstacles $shifted }
        }
      } else {
        set box [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[in_window $box]} { lappend obstacles $box }
      }
    }
  }
}
# Signal pins and obstructions of the cells near the trunk, on met1
proc placed_box {inst shape} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set x [$box xMin]
  set y [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  switch -- [$inst getOrient] {
    R0 { list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] }
    MX { list [expr {$x + [$shape xMin]}] [expr {$y + $height - [$shape yMax]}] [expr {$x + [$shape xMax]}] [expr {$y + $height - [$shape yMin]}] }
    MY { list [expr {$x + $width - [$shape xMax]}] [expr {$y + [$shape yMin]}] [expr {$x + $width - [$shape xMin]}] [expr {$y + [$shape yMax]}] }
    R180 { list [expr {$x + $width - [$shape xMax]}] [expr {$y + $height - [$shape yMax]}] [expr {$x + $width - [$shape xMin]}] [expr {$y + $height - [$shape yMin]}] }
    default { error "eco branch: [$inst getName] has the orientation [$inst getOrient]" }
  }
}
set pin_shapes 0
lassign $window wx0 wy0 wx1 wy1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "met1"} continue
    lappend obstacles [list met1 {*}[placed_box $inst $shape]]
    incr pin_shapes
  }
}
puts "eco branch: $pin_shapes met1 pin and obstruction shapes of cells near the trunk"
puts "eco branch: [llength $obstacles] shapes on met1 to met3 near the trunk"

proc clear {boxes} {
  global obstacles tech
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    set spacing [[$tech findLayer $name] getSpacing]
    foreach obstacle $obstacles {
      lassign $obstacle other ox0 oy0 ox1 oy1
      if {$other ne $name} continue
      if {$ox0 < $x1 + $spacing && $x0 < $ox1 + $spacing && $oy0 < $y1 + $spacing && $y0 < $oy1 + $spacing} {
        return 0
      }
    }
  }
  return 1
}

# Shapes of the tap from the trunk at height stub_y to the pin at (pin_x, pin_y); the met3 stub
# is kept at least 0.8 um long for the layer's minimum area.
proc tap_items {pin_x pin_y stub_y} {
  global trunk_x dbu tech
  set items [list [list via L1M1_PR $pin_x $pin_y] [list via M1M2_PR $pin_x $pin_y] \
    [list via M2M3_PR $pin_x $stub_y] [list via M3M4_PR $trunk_x $stub_y]]
  if {$stub_y != $pin_y} {
    set half [expr {[[$tech findLayer met2] getWidth] / 2}]
    lappend items [list met2 [expr {$pin_x - $half}] [expr {min($pin_y, $stub_y) - $half}] \
      [expr {$pin_x + $half}] [expr {max($pin_y, $stub_y) + $half}]]
  }
  set half [expr {[[$tech findLayer met3] getWidth] / 2}]
  set left [expr {min($pin_x, $trunk_x) - $half}]
  set right [expr {max($pin_x, $trunk_x) + $half}]
  set short [expr {round(0.8 * $dbu) - ($right - $left)}]
  if {$short > 0} {
    set left [expr {$left - $short / 2}]
    set right [expr {$right + $short - $short / 2}]
  }
  lappend items [list met3 $left [expr {$stub_y - $half}] $right [expr {$stub_y + $half}]]
  return $items
}

# Candidate places: every site under the trunk whose cell would stand on fill only
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_box [lindex [[lindex [[$tap_master findMTerm A] getMPins] 0] getGeometry] 0]
set fill {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lassign $window wx0 wy0 wx1 wy1
  if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
  lappend fill [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set candidates {}
set width [$tap_master getWidth]
set mcon [expr {round(0.085 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  if {$row_y < [lindex $window 1] || [$box yMax] > [lindex $window 3]} continue
  if {[$box xMin] > $trunk_x || [$box xMax] < $trunk_x} continue
  set orient [$row getOrient]
  set row_x [$box xMin]
  set first [expr {($trunk_x - $width - $row_x) / $site_width}]
  for {set site $first} {$site <= $first + $width / $site_width + 1} {incr site} {
    set x [expr {$row_x + $site * $site_width}]
    foreach mirror {0 1} {
      set pin_x0 [expr {$mirror ? $x + $width - [$pin_box xMax] : $x + [$pin_box xMin]}]
      set pin_x1 [expr {$mirror ? $x + $width - [$pin_box xMin] : $x + [$pin_box xMax]}]
      set height [$tap_master getHeight]
      set pin_y0 [expr {$orient eq "R0" ? $row_y + [$pin_box yMin] : $row_y + $height - [$pin_box yMax]}]
      set pin_y1 [expr {$orient eq "R0" ? $row_y + [$pin_box yMax] : $row_y + $height - [$pin_box yMin]}]
      set pin_x [expr {(($pin_x0 + $pin_x1) / 2 / 10) * 10}]
      set pin_y [expr {(($pin_y0 + $pin_y1) / 2 / 10) * 10}]
      if {$pin_x - $mcon < $pin_x0 || $pin_x + $mcon > $pin_x1} continue
      # the cell stands on fill only
      set covered 0
      set under {}
      foreach entry $fill {
        lassign $entry inst fx0 fy0 fx1 fy1
        if {$fy0 != $row_y || $fx1 <= $x || $fx0 >= $x + $width} continue
        incr covered [expr {min($fx1, $x + $width) - max($fx0, $x)}]
        lappend under $inst
      }
      if {$covered < $width} continue
      set cell_orient [expr {$orient eq "R0" ? ($mirror ? "MY" : "R0") : ($mirror ? "R180" : "MX")}]
      set track [expr {round(0.68 * $dbu)}]
      foreach offset {0 1 -1 2 -2 3 -3} {
        set stub_y [expr {$offset == 0 ? $pin_y : (($pin_y - 340) / $track + ($offset > 0 ? $offset : $offset + 1)) * $track + 340}]
        if {abs($stub_y - $pin_y) > 2 * $track} continue
        if {[llength $reference_site] && [list $x $row_y $cell_orient $stub_y] ne $reference_site} continue
        set items [tap_items $pin_x $pin_y $stub_y]
        set boxes {}
        foreach item $items { lappend boxes {*}[item_boxes $item] }
        if {![clear $boxes]} continue
        set cost [expr {abs($pin_x - $target_x) + abs($pin_y - $target_y)}]
        lappend candidates [list $cost $x $row_y $cell_orient $items $under $stub_y]
        break
      }
    }
  }
}
if {![llength $candidates]} { error "eco branch: no free site for the tap under the trunk [expr {[llength $reference_site] ? "at $reference_site" : ""}]" }
lassign [lindex [lsort -integer -index 0 $candidates] 0] cost tap_x tap_y tap_orient tap_shapes under stub_y

# TAP CELL AND NEW NET
set fill_out [open $::env(ECO_BRANCH_FILL) w]
foreach inst $under {
  puts $fill_out "removed\t[$inst getName]\t[[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
close $fill_out
set tap [odb::dbInst_create $block $tap_master $::env(ECO_TAP_NAME)]
$tap setOrient $tap_orient
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $tap_net

set branch_net [odb::dbNet_create $block $::env(ECO_BRANCH_NET)]
$branch_net setSigType CLOCK
$branch_net setNonDefaultRule [$old_net getNonDefaultRule]
[$tap findITerm X] connect $branch_net
$branch_input connect $branch_net
write_wire $tap_net [concat [wire_items [$tap_net getWire]] $tap_shapes]
puts "eco branch: [$tap getName] ([$tap_master getName]) at [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}] $tap_orient, [llength $under] fill cells out, [llength $tap_shapes] shapes drawn into [$tap_net getName]"

# BRANCH FILE FOR THE CLOCK CHECK
set out [open $::env(ECO_BRANCH_FILE) w]
puts $out "branch_root\t[$tap getName]/X"
puts $out "branch_cell\t[pin_name [eco_pin $branch_cell output]]"
puts $out "old_parent\t[pin_name [driver_of $old_net]]"
puts $out "new_parent\t[pin_name [driver_of $tap_net]]"
puts $out "gate\t$::env(ECO_BRANCH_GATE)"
puts $out "aim\t$::env(ECO_BRANCH_AIM)"
puts $out "cut_net\t[$old_net getName]"
puts $out "cut_length_um\t[format %.1f [expr {double($cut_length) / $dbu}]]"
puts $out "tap_net\t[$tap_net getName]"
puts $out "branch_net\t[$branch_net getName]"
puts $out "tap_site\t$tap_x $tap_y $tap_orient $stub_y"
close $out

# SHAPES THAT THE STAGE TOOK FROM OR DREW INTO HELD CLOCK NETS
# One line a shape or pin, in the form of the clock shape listing with the change in front
proc shape_line {change net item} {
  if {[lindex $item 0] in {via block_via}} {
    lassign $item kind name x y
    return "$change\t$net\tvia\t$name\t$x $y"
  }
  lassign $item layer x0 y0 x1 y1
  return "$change\t$net\twire\t$layer\t$x0 $y0 $x1 $y1"
}
set out [open $::env(ECO_BRANCH_SHAPES) w]
puts $out "removed\t[$old_net getName]\tpin\t$cut_pin_name"
foreach item $removed_items {
  puts $out [shape_line removed [$old_net getName] $item]
}
puts $out "added\t[$tap_net getName]\tpin\t[$tap getName]/A"
foreach item $tap_shapes {
  puts $out [shape_line added [$tap_net getName] $item]
}
close $out
write_db $::env(ECO_OUTPUT)
