# SCAN CHAINS BY LOCATION
# Runs after global placement, so that each chain is ordered on the places that the flops keep.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Domain of each clock root, its chains and their first port bit
set ::scan_domains {
  u_ctl_clock control    1 0
  u_ref_clock reference  1 1
  u_cor_clock correction 3 2
  u_est_clock estimator  3 5
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }
}

# CLOCK DOMAIN OF EVERY SCAN FLOP
# The walk goes back from the clock pin through buffers and clock gates (their CLK pin) to the
# root instance, so the gated and the free branch of a root come out as one domain.
set ::scan_root_of_net {}
proc clock_root_of {iterm} {
  set net [$iterm getNet]
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan stitch: [plain_name [$iterm getInst]] has an open clock pin"
    }
    if {[dict exists $::scan_root_of_net [$net getName]]} {
      set root [dict get $::scan_root_of_net [$net getName]]
      break
    }
    lappend visited [$net getName]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan stitch: the clock of [plain_name [$iterm getInst]] comes from [$net getName] without a root"
    }
    set inst [$driver getInst]
    set root [lindex [split [plain_name $inst] .] 0]
    if {[dict exists $::scan_domains $root]} break
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "scan stitch: the clock of [plain_name [$iterm getInst]] passes [plain_name $inst], which is no buffer or gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $visited {
    dict set ::scan_root_of_net $name $root
  }
  return $root
}

set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set root [clock_root_of [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend members $root [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# ORDER WITHIN A CHAIN
# Each chain is cut into a west and an east half. The walk goes up the half nearer its ports
# and down the other, row band by row band in alternate directions, so both ends lie south.
proc serpentine {flops} {
  if {![llength $flops]} { return {} }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set band [expr {max(sqrt(double($width) * $height / [llength $flops]), 1.0)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed [lmap flop $flops {
    set row [expr {int(([lindex $flop 2] - $bottom) / $band)}]
    set along [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    list $row $along $flop
  }]
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc port_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
foreach {root domain count first} $::scan_domains {
  if {![dict exists $members $root]} {
    error "scan stitch: the $domain domain has no scan flop"
  }
  set flops [lsort -real -index 1 [dict get $members $root]]
  set total [llength $flops]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set size [expr {$total / $count + ($k < $total % $count)}]
    set group [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set west [lrange $group 0 [expr {$half - 1}]]
    set east [lrange $group $half end]
    set bit [expr {$first + $k}]
    lassign [port_centre $block "scan_in\[$bit\]"] port_x
    set middle [lindex $group $half 1]
    if {$port_x < $middle} {
      set order [concat [serpentine $west] [lreverse [serpentine $east]]]
    } else {
      set order [concat [serpentine $east] [lreverse [serpentine $west]]]
    }
    dict set chains $bit [list $domain [lmap flop $order { lindex $flop 0 }]]
  }
}

# STITCHING
# Each scan port passes an AND gate with scan_en beside its pin. In functional mode the first
# scan input and the scan_out port are then held low, as the RTL ties them, so no path starts
# at scan_in or ends at scan_out in that mode.
set and_master [$db findMaster sky130_fd_sc_hd__and2_2]
set port_master [$db findMaster sky130_fd_sc_hd__buf_4]
set buffer_masters [list [$db findMaster sky130_fd_sc_hd__buf_4] [$db findMaster sky130_fd_sc_hd__buf_8]]
set root_master [$db findMaster sky130_fd_sc_hd__buf_16]

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc hook {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Each port meets a buffer of its own beside the pin, as the flow gives every other port. The
# flow's port buffering skips these ports, because the port gates hold them constant in the
# functional mode.
set gates {}
set port_buffers {}
dict for {bit chain} $chains {
  lassign $chain domain flops
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_port connect $in_net
  }
  lassign [port_centre $block "scan_in\[$bit\]"] x y
  set buffer [odb::dbInst_create $block $port_master "scan_in_buffer_$bit"]
  set port_net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  hook [$buffer findITerm A] $in_net
  hook [$buffer findITerm X] $port_net
  place_at $buffer $x $y
  lappend port_buffers $buffer
  set gate [odb::dbInst_create $block $and_master "scan_in_gate_$bit"]
  set net [odb::dbNet_create $block "scan_shift_in_$bit"]
  hook [$gate findITerm A] $port_net
  hook [$gate findITerm X] $net
  place_at $gate $x $y
  lappend gates [$gate findITerm B]
  foreach flop $flops {
    hook [$flop findITerm SCD] $net
    set net [[$flop findITerm Q] getNet]
  }

  # The tie cell that held the port low goes.
  set out_net [$out_port getNet]
  set tie [driver_of $out_net]
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    if {![string match *__conb_* [[$tie_inst getMaster] getName]]} {
      error "scan stitch: scan_out\[$bit\] is driven by [plain_name $tie_inst], not by a tie cell"
    }
    $tie disconnect
    if {[llength [lmap it [$tie_inst getITerms] { expr {[$it isOutputSignal] && [$it getNet] ne "NULL" ? $it : [continue]} }]] == 0} {
      odb::dbInst_destroy $tie_inst
    }
  }
  lassign [port_centre $block "scan_out\[$bit\]"] x y
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$bit"]
  set port_net [odb::dbNet_create $block "scan_shift_out_$bit"]
  hook [$gate findITerm A] $net
  hook [$gate findITerm X] $port_net
  place_at $gate $x $y
  lappend gates [$gate findITerm B]
  set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$bit"]
  hook [$buffer findITerm A] $port_net
  hook [$buffer findITerm X] $out_net
  place_at $buffer $x $y
  lappend port_buffers $buffer
}

# SCAN ENABLE TREE
# The old enable net and any buffer or inverter pair on it give way to a tree built by location:
# the sinks are cut in halves along their longer side until each group fits one buffer, which sits
# at the group's centre, and the buffers form the sinks of the next level.
set sinks $gates
set spent {}
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $front]} {
  set front [lassign $front entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_[0-9]+$} $cell -> clock kind]} {
      lappend spent $inst
      set output [lindex [lmap it [$inst getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
      lappend front [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
    } elseif {$inverted} {
      error "scan stitch: [plain_name $inst] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst $spent {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

proc location {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc groups {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [groups [lrange $sorted 0 $half-1] $size] [groups [lrange $sorted $half end] $size]
}

# Leaf buffers take 32 enables each. Higher levels take 8 buffers each, since a group of 32 spread
# over a sixth of the die gave 1.6 ns of slew at ss on its wire.
set leaf_fanout 32
set fanout 8
set level 0
set points [lmap iterm $sinks { list $iterm {*}[location $iterm] }]
while {1} {
  set master [lindex $buffer_masters [expr {min($level, 1)}]]
  set next {}
  set index 0
  foreach group [groups $points [expr {$level ? $fanout : $leaf_fanout}]] {
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    hook [$buffer findITerm X] $net
    set x 0.0
    set y 0.0
    foreach point $group {
      hook [lindex $point 0] $net
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]
    place_at $buffer $x $y
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan enable tree: level $level, $index buffers"
  set points $next
  incr level
  if {[llength $points] <= $fanout} break
}

# The root buffer sits at the port and drives the top level across the die.
set root [odb::dbInst_create $block $root_master scan_enable_buffer_root]
set net [odb::dbNet_create $block scan_enable_root]
hook [$root findITerm X] $net
foreach point $points {
  hook [lindex $point 0] $net
}
hook [$root findITerm A] $enable_net
lassign [port_centre $block scan_en] x y
place_at $root $x $y

# Port buffers stay as built, since no path of the functional mode passes them.
foreach buffer $port_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# SUPPLIES OF THE NEW CELLS
global_connect

# CHAIN REPORT
set report $::env(SCAN_CHAIN_REPORT)

file mkdir [file dirname $report]
set out [open $report w]
puts $out "# chain position domain instance"
dict for {bit chain} $chains {
  lassign $chain domain flops
  set position 0
  set wire 0
  lassign [port_centre $block "scan_in\[$bit\]"] last_x last_y
  foreach flop $flops {
    puts $out "$bit $position $domain [plain_name $flop]"
    incr position
    lassign [$flop getLocation] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }
  lassign [port_centre $block "scan_out\[$bit\]"] x y
  incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
  puts [format "scan chain %d: %s, %d flops, links %.1f mm" $bit $domain [llength $flops] [expr {double($wire) / $dbu / 1000}]]
}
close $out
