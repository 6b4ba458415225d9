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

# SCAN ENABLE TREE
# The flow's repairs left a net of the scan_en tree with more loads than the plan's 32. Such a net
# gives the cluster of loads around its load farthest from the driver, half of them or 32 at most,
# to a new buffer at the cluster's centre. Both nets lose their wires and are routed with the
# ECO's own nets.
set enable_fanout 32
proc input_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc lib_pin {iterm} {
  lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0
}
proc pin_load {iterms} {
  set load 0.0
  foreach iterm $iterms {
    set pin [lib_pin $iterm]
    if {$pin ne ""} { set load [expr {$load + [get_property $pin capacitance]}] }
  }
  return $load
}
proc distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] load_x load_y
  expr {abs($load_x - $x) + abs($load_y - $y)}
}

# The tree's buffers are buf_16. A new one is the smallest buf_* whose drive resistance times its
# pins' capacitance is no more than that of the split net's driver with all of its pins.
set buffer_sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} [$master getName] -> strength]} {
      set pin [lindex [get_lib_pins -quiet */[$master getName]/X] 0]
      lappend buffer_sizes [list $strength $master [get_property $pin drive_resistance]]
    }
  }
}
set buffer_sizes [lsort -integer -index 0 $buffer_sizes]

set tree [list [[$block findBTerm scan_en] getNet]]
set split_buffers {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  set net [lindex $tree $index]
  set loads [input_loads $net]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {[llength $loads] > $enable_fanout && $driver ne "NULL"} {
    set budget [expr {[get_property [lib_pin $driver] drive_resistance] * [pin_load $loads]}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    while {[llength $loads] > $enable_fanout} {
      set far [lindex [lsort -integer -decreasing -index 0 \
        [lmap load $loads { list [distance $load $driver_x $driver_y] $load }]] 0 1]
      lassign [[$far getInst] getLocation] far_x far_y
      set count [expr {min(([llength $loads] + 1) / 2, $enable_fanout)}]
      set cluster [lmap entry [lrange [lsort -integer -index 0 \
        [lmap load $loads { list [distance $load $far_x $far_y] $load }]] 0 [expr {$count - 1}]] { lindex $entry 1 }]
      set xs [lmap load $cluster { lindex [[$load getInst] getLocation] 0 }]
      set ys [lmap load $cluster { lindex [[$load getInst] getLocation] 1 }]

      set cluster_load [pin_load $cluster]
      set master [lindex $buffer_sizes end 1]
      foreach size $buffer_sizes {
        if {[lindex $size 2] * $cluster_load <= $budget} {
          set master [lindex $size 1]
          break
        }
      }
      set number [llength $split_buffers]
      set buffer [odb::dbInst_create $block $master eco_scan_enable_buffer_$number]
      set output [odb::dbNet_create $block eco_scan_enable_$number]
      $output setSigType SIGNAL
      foreach iterm [[$driver getInst] getITerms] {
        set supply [$iterm getNet]
        if {$supply ne "NULL" && [$supply getSigType] in {POWER GROUND}} {
          [$buffer findITerm [[$iterm getMTerm] getName]] connect $supply
        }
      }
      # The release holds the tree's cells and nets against change, so the hold is lifted here.
      set net_held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$buffer findITerm A] connect $net
      [eco_pin $buffer output] connect $output
      foreach load $cluster {
        set held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $output
        [$load getInst] setDoNotTouch $held
      }
      $net setDoNotTouch $net_held
      $buffer setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      puts "eco placement: [$net getName] gives $count of [llength $loads] loads to [$buffer getName] ([$master getName])"
      lappend split_buffers [$buffer getName]
      set loads [input_loads $net]
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {__((clk)?(buf|inv|bufinv|bufbuf)|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
        [[$inst getMaster] getName]]} {
      set output [eco_pin $inst output]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend tree [$output getNet] }
    }
  }
}
set new_names [dict create {*}[eco_move_into_units $block $split_buffers]]
foreach name $split_buffers {
  if {[dict exists $new_names $name]} { set name [dict get $new_names $name] }
  lappend added $name
  puts "eco placement: scan_en added $name ([[[$block findInst $name] getMaster] getName])"
}

# REPAIR
# Slew, capacitance and hold on the placement estimates, by the router's own step, with the
# release's cells held; the cells that it adds join the new ones in their units.
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
source $::env(ECO_REPAIR_TCL)
set repaired [lmap inst [$block getInsts] {
  expr {[dict exists $before_repair [$inst getName]] ? [continue] : [$inst getName]}
}]
set new_names [dict create {*}[eco_move_into_units $block $repaired]]
foreach name $repaired {
  if {[dict exists $new_names $name]} { set name [dict get $new_names $name] }
  lappend added $name
  puts "eco placement: repair added $name ([[[$block findInst $name] getMaster] getName])"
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
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  foreach item [eco_wire_items [$net getWire]] {
    if {[lindex $item 0] in {via block_via}} {
      set via [eco_item_via $block $item]
      if {[[$via getBottomLayer] getName] ni {li1 met1}} continue
      lassign $item kind name x y
      set box [$via getBBox]
      set box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    } elseif {[lindex $item 0] in {li1 met1}} {
      set box [lrange $item 1 end]
    } else {
      continue
    }
    lassign $box x0 y0 x1 y1
    foreach window $windows {
      if {$x1 > [lindex $window 0] && $x0 < [lindex $window 2] && $y1 > [lindex $window 1] && $y0 < [lindex $window 3]} {
        lappend clock_boxes $box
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
