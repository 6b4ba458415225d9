# ECO PLACEMENT
# The cells that the ECO added are legalized with every other cell locked, into room made by
# taking out the fill cells around each of them. Fill goes back into what stays free after the
# route, so no cell of the release moves.
source $::env(ECO_LOAD_TCL)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set added [eco_changes added]

# START PLACES
# The netlist step puts a new cell next to its loads, which left a nor4_1 of the release driving
# 50 um to a new inverter (1.4 ns of slew at ss). Each new cell starts at the mean place of the
# other cells on its nets instead, drivers included.
foreach name $added {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [lsearch -exact $added [$cell getName]] >= 0} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
      [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  }
}

# REPAIR
# Slew, capacitance and hold on the placement estimates, by the router's own step, with the
# release's cells held; the cells that it adds join the new ones.
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
source $::env(ECO_REPAIR_TCL)
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend added [$inst getName]
    puts "eco placement: repair added [$inst getName] ([[$inst getMaster] getName])"
  }
}

# ROOM FOR THE NEW CELLS
# A window of 10 um beside and two rows above and below each new cell
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [expr {10 * $dbu}]
set windows {}
foreach name $added {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $half_width}] [expr {[$box yMin] - 2 * $row_height}] \
    [expr {[$box xMax] + $half_width}] [expr {[$box yMax] + 2 * $row_height}]]
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# The clock nets keep their wires, and the router cannot reach a pin under their met1, so fill
# under a clock net's met1 or its vias down to it stays and keeps new cells out.
set clock_boxes {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[[$via getBottomLayer] getName] ni {li1 met1}} continue
    } elseif {[[$shape getTechLayer] getName] ni {li1 met1}} {
      continue
    }
    foreach window $windows {
      if {[overlaps $shape {*}$window]} {
        lappend clock_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
}

set removed_fill {}
set kept_fill 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set inside 0
  foreach window $windows {
    if {[overlaps $box {*}$window]} { set inside 1; break }
  }
  if {!$inside} continue
  set under_clock 0
  foreach clock_box $clock_boxes {
    if {[overlaps $box {*}$clock_box]} { set under_clock 1; break }
  }
  if {$under_clock} {
    incr kept_fill
  } else {
    lappend removed_fill $inst
  }
}
set out [open $::env(ECO_FILL_CHANGES) w]
foreach inst $removed_fill {
  puts $out "removed\t[$inst getName]\t[[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
close $out
puts "eco placement: [llength $removed_fill] fill cells taken out around [llength $added] new cells, $kept_fill kept under clock wires"

# LEGALIZATION
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}
foreach name $added {
  [$block findInst $name] setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach name $added {
  dict set status $name PLACED
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $status [$inst getName]]
}
check_placement -verbose

foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "eco placement: $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
write_db $::env(ECO_OUTPUT)
