# LIBRARIES OF THE ECO SESSIONS
# Sessions that time the design read both corners, setup at ss and hold at ff.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
if {[info exists ::env(ECO_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(ECO_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
}

# Names of one kind in the netlist step's list of changes (added, removed, extended)
proc eco_changes {kind} {
  set names {}
  set changes [open $::env(ECO_CHANGES)]
  foreach line [split [read $changes] \n] {
    lassign [split $line \t] entry name
    if {$entry eq $kind} { lappend names $name }
  }
  close $changes
  return $names
}

# The unit of a new top-level cell is the one that most of the cells driving it and driven by it
# belong to, so that the power report and the cell count by unit take it in. A cell whose
# neighbours are all at top level (a tie cell into a gate of the flow's own) takes the unit of
# theirs; cells left without one wait for a later pass, in which renamed neighbours count.
proc eco_unit {inst {reach 2}} {
  set counts {}
  set top_level {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set drives [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $drives} continue
      set name [[$other getInst] getName]
      set dot [string first . $name]
      if {$dot > 0} {
        dict incr counts [string range $name 0 [expr {$dot - 1}]]
      } else {
        lappend top_level [$other getInst]
      }
    }
  }
  if {![dict size $counts] && $reach > 1} {
    foreach other $top_level {
      set unit [eco_unit $other [expr {$reach - 1}]]
      if {$unit ne ""} { dict incr counts $unit }
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

# Moves each named top-level cell into its unit and returns the pairs of old and new names
proc eco_move_into_units {block names} {
  set pending [lmap name $names { expr {[string first . $name] < 0 ? $name : [continue]} }]
  set moved {}
  while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
      set inst [$block findInst $name]
      set unit [eco_unit $inst]
      if {$unit eq ""} {
        lappend waiting $name
        continue
      }
      set leaf [expr {[string match eco* $name] ? $name : "eco_$name"}]
      set new_name $unit.$leaf
      for {set suffix 1} {[$block findInst $new_name] ne "NULL"} {incr suffix} {
        set new_name $unit.${leaf}_$suffix
      }
      $inst rename $new_name
      lappend moved $name $new_name
    }
    if {[llength $waiting] == [llength $pending]} {
      foreach name $waiting {
        puts "eco names: $name has no unit among its neighbours and stays at top level"
      }
      break
    }
    set pending $waiting
  }
  return $moved
}

# WIRE SHAPES
# Each shape of a net's wire as {LAYER xMin yMin xMax yMax} for a segment, {via NAME x y} for a
# technology via and {block_via NAME x y} for a via of the block's own
proc eco_wire_items {wire} {
  set items {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        lappend items [list via [[$shape getTechVia] getName] $x $y]
      } else {
        lappend items [list block_via [[$shape getVia] getName] $x $y]
      }
    } else {
      lappend items [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $items
}

proc eco_item_via {block item} {
  lassign $item kind name
  if {$kind eq "via"} { return [[[$block getDb] getTech] findVia $name] }
  return [$block findVia $name]
}

# Metal boxes of an item on routing layers, as {LAYER xMin yMin xMax yMax}
proc eco_item_boxes {block item} {
  if {[lindex $item 0] ni {via block_via}} { return [list $item] }
  lassign $item kind name x y
  set boxes {}
  foreach box [[eco_item_via $block $item] getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# First signal pin of a cell in one direction (input or output), or NULL
proc eco_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
