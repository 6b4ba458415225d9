# CLOCK TREES BY REGION
# The builder starts every tree at the middle of its sinks, so sinks between the pin and that node
# were reached out along the trunk and back (26 detours of 500 to 1,650 um on the latest paths of
# layout b3, run r16), and its depth moved by 0.35 ns with one added register. Below each start
# listed here the builder's tree is taken down again. Every clock gate gets a feed from a driver
# beside the start cell, the other sinks are split into regions (k-means on their places), each
# fed from such a driver through a clkbuf_16 at its centre, and the builder grows only the feeds
# and the regions' trees. Below a root gate, one clkbuf_16 trunk drives the drivers. Delay cells
# ahead of the drivers then balance every group to one target, the latest head that has no delay
# cell; the two rx_clk domains and their ungated branches form one group, so their means stay
# together. Builder nets with too much slew are split in two (clock_split), a deep tree below a
# region of a few sinks is taken down (region_flatten), and feed lines get the largest cells
# (feed_upsize).
#   key                root        start  regions
set ::region_plan {
  u_cor_clock_gated    u_cor_clock gate   4
  u_est_clock_gated    u_est_clock gate   20
  u_cor_clock_free     u_cor_clock free   6
  u_est_clock_free     u_est_clock free   2
  u_ref_clock_gated    u_ref_clock gate   8
  u_ctl_clock_all      u_ctl_clock mux    4
}
set ::region_groups {
  {u_cor_clock_gated u_est_clock_gated u_cor_clock_free u_est_clock_free}
  {u_ref_clock_gated}
  {u_ctl_clock_all}
}
# Delay cells that the balance may use, largest first, with their delay at ss on a short net (ns).
# The two smallest steps (clkdlybuf4s15_2, clkbuf_4) let a late head step down by 0.02 to 0.06 ns.
set ::region_delays {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.40
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.30
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.24
  sky130_fd_sc_hd__clkbuf_2 0.14
  sky130_fd_sc_hd__clkbuf_4 0.12
}
proc take_down {net} {
  upvar 1 taken taken sinks sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_\d+$} $master] && ![$inst isDoNotTouch]} {
      lappend taken $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          take_down [$output getNet]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc regions {points count} {
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $count} {
    set best -1
    set best_point {}
    foreach point $points {
      set near 1e18
      foreach centre $centres {
        set near [expr {min($near, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
      }
      if {$near > $best} { set best $near; set best_point $point }
    }
    lappend centres $best_point
  }
  for {set round 0} {$round < 25} {incr round} {
    set assign {}
    foreach point $points {
      set best 1e18
      set which 0
      for {set c 0} {$c < $count} {incr c} {
        set centre [lindex $centres $c]
        set d [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$d < $best} { set best $d; set which $c }
      }
      lappend assign $which
    }
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points which $assign {
      lassign [lindex $sums $which] sx sy n
      lset sums $which [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$n + 1}]]
    }
    set centres [lmap sum $sums { lassign $sum sx sy n; expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [list 0 0]} }]
  }
  return [list $assign $centres]
}

# Every feed's driver is a clkbuf_16: a clkbuf_8 was 0.52 ns slower into the first cell of its line,
# a clkinv_16 that the builder put 174 um away (run r17, layout e4).
set ::region_driver sky130_fd_sc_hd__clkbuf_16
# Slew split (clock_split below): the limit on a builder net's driver at ss on placement estimates,
# and the slew that the net above must keep to take one more load (ns). At 0.35 ns three nets are
# split, the tt slew miss's among them; at 0.30 ns seven were, and with the halved correction
# regions the build from another placement start then went to 3.433 ns (run r17, z2 against z1).
set ::region_split_limit 0.35
set ::region_split_parent 0.15

proc group_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach entry $group { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
  list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
}

# NEAR-SIDE SINKS
# A region's tree starts at its centre, so a sink on the near side of the centre, seen from the
# start cell, is reached out and back: six of the correction domain's latest paths ran 789 to 882
# um over the clock report's 500 um (layouts b20 and x7, runs r16 and r17), in a region of 350 x
# 395 um whose centre lay 290 um beyond them. In the domains listed here a region is halved
# (k-means of two) until no sink's estimate, the path from the start through the centre to the
# sink less its direct distance from the start, exceeds that domain's limit in um. At 350 um the
# estimator's regions and its spread suffered as well (run r17, y2); at 450 um the correction
# domain has 8 regions and its largest excess on the latest paths is 298 um (z1). The estimator
# kept its 20 regions until a Gram memory's clock pin came 671 um out of the way (run r18, a1).
# At 450 um it got 30 regions, whose latest head moved both rx_clk domains 0.3 ns later; at 600
# um it gets 24 and no detour.
set ::region_excess {u_cor_clock_gated 450.0 u_est_clock_gated 600.0}

proc group_excess {anchor group} {
  lassign $anchor px py
  lassign [group_centre $group] cx cy
  set feed [expr {abs($cx - $px) + abs($cy - $py)}]
  set worst 0.0
  foreach entry $group {
    lassign $entry iterm x y
    set worst [expr {max($worst, $feed + abs($x - $cx) + abs($y - $cy) - abs($x - $px) - abs($y - $py))}]
  }
  expr {$worst / [[ord::get_db_block] getDefUnits]}
}

proc region_split {anchor groups limit} {
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    set excess [group_excess $anchor $group]
    if {[llength $group] < 2 || $excess <= $limit} {
      lappend done $group
      continue
    }
    puts [format "region split: %d sinks, estimated excess %.0f um" [llength $group] $excess]
    set halves [region_groups_of $group 2]
    if {[llength $halves] < 2} { lappend done $group; continue }
    lappend groups {*}$halves
  }
  return $done
}

# Splits entries {iterm x y} into count groups by k-means on their places
proc region_groups_of {entries count} {
  lassign [regions [lmap entry $entries { lrange $entry 1 2 }] $count] assign centres
  set groups {}
  for {set c 0} {$c < $count} {incr c} {
    set group {}
    foreach entry $entries which $assign { if {$which == $c} { lappend group $entry } }
    if {[llength $group]} { lappend groups $group }
  }
  return $groups
}

proc start_net {root start} {
  set block [ord::get_db_block]
  switch $start {
    mux { set inst [$block findInst $root.u_mux.u_cell]; set term X }
    gate { set inst [$block findInst $root.u_gate.u_cell]; set term GCLK }
    free {
      set inst [lindex [lmap i [$block getInsts] { expr {[string match ${root}_free_delay* [$i getName]] ? $i : [continue]} }] 0]
      set term X
    }
  }
  list $inst [[$inst findITerm $term] getNet]
}

# SRAM CLOCK PINS
# Sign-off's antenna check read a met4 piece at a capture SRAM's clk1 pin at a side-area ratio of
# 1,190 against 400, with no diffusion on it: the net's only driver joined that pin through a met4
# jog, and a diode beside the pin gave no credit there (run r18, layouts a13 and a14). Every SRAM
# clock pin gets a clkbuf_8 of its own just outside the macro edge that the pin lies on, so that
# the pin's wire is short and starts at a driver.
proc sram_buffer {key iterm} {
  set inst [$iterm getInst]
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} { return $iterm }
  set dbu [[ord::get_db_block] getDefUnits]
  set macro [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top \
    [expr {$x - [$macro xMin]}] left [expr {[$macro xMax] - $x}] right]
  switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
    bottom { set y [expr {[$macro yMin] - 6 * $dbu}] }
    top { set y [expr {[$macro yMax] + 3 * $dbu}] }
    left { set x [expr {[$macro xMin] - 6 * $dbu}] }
    right { set x [expr {[$macro xMax] + 3 * $dbu}] }
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${key}_sram_buffer -net_name ${key}_sram_pin]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  lappend ::sram_buffers [$buffer getName]
  return [$buffer findITerm A]
}

# Returns the nets that the builder grows.
set ::sram_buffers {}
proc regions_build {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set nets {}
  foreach {key root start count} $::region_plan {
    if {$start eq "mux"} { unset_dont_touch [get_cells $root.u_gate.u_cell] }
    lassign [start_net $root $start] anchor net
    set taken {}
    set sinks {}
    take_down $net
    foreach iterm $sinks {
      if {[$iterm getNet] ne $net} { $iterm disconnect; $iterm connect $net }
    }
    foreach inst $taken {
      foreach iterm [$inst getITerms] {
        set inner [$iterm getNet]
        if {$inner ne "NULL" && $inner ne $net && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $inner }
      }
      odb::dbInst_destroy $inst
    }
    set sinks [lmap iterm $sinks { sram_buffer $key $iterm }]
    set box [$anchor getBBox]
    set ax [expr {double([$box xMin]) / $dbu}]
    set ay [expr {double([$box yMax]) / $dbu + 4}]
    set slot 0
    set rest {}
    foreach iterm $sinks {
      if {![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} { lappend rest $iterm; continue }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set driver [insert_buffer -buffer_cell $::region_driver -load_pins $pin \
        -location [list [expr {$ax + 5 * ($slot % 8)}] [expr {$ay + 3 * ($slot / 8)}]] -buffer_name ${key}_region_driver -net_name ${key}_region_feed]
      incr slot
      set_dont_touch [get_cells [$driver getName]]
      lappend nets [get_full_name [get_nets -of_objects [get_pins [$driver getName]/X]]]
    }
    set count [expr {min($count, [llength $rest])}]
    if {$count > 0} {
      set groups [region_groups_of [lmap iterm $rest { list $iterm {*}[centre_of $iterm] }] $count]
      if {[dict exists $::region_excess $key]} {
        set groups [region_split [list [expr {$ax * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] $groups \
          [dict get $::region_excess $key]]
      }
      foreach group $groups {
        set pins [lmap entry $group { set iterm [lindex $entry 0]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        lassign [group_centre $group] cx cy
        set feed [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
          -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name ${key}_region_feed -net_name ${key}_region]
        set driver [insert_buffer -buffer_cell $::region_driver -load_pins [get_pins [$feed getName]/A] \
          -location [list [expr {$ax + 5 * ($slot % 8)}] [expr {$ay + 3 * ($slot / 8)}]] -buffer_name ${key}_region_driver -net_name ${key}_region_feed]
        incr slot
        set_dont_touch [get_cells [list [$feed getName] [$driver getName]]]
        lappend nets [get_full_name [get_nets -of_objects [get_pins [$feed getName]/X]]]
        lappend nets [get_full_name [get_nets -of_objects [get_pins [$driver getName]/X]]]
      }
    }
    # TRUNK
    # A root gate (sdlclkp_4) took 0.60 to 0.69 ns into the inputs of some twenty drivers and their
    # wires, with 0.5 ns of slew that slowed each driver by 0.24 ns (layout b20, run r16). One held
    # clkbuf_16 beside the gate drives them instead, so the gate sees a single input: both rx_clk
    # domains came out about 0.1 ns earlier (run r17, layout x1 against b20).
    if {$start eq "gate"} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]} }]
      set held [get_cells -of_objects $loads]
      set held [lmap cell $held { expr {[[sta::sta_to_db_inst $cell] isDoNotTouch] ? $cell : [continue]} }]
      unset_dont_touch $held
      set trunk [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads \
        -location [list [expr {$ax - 8}] $ay] -buffer_name ${key}_region_trunk -net_name ${key}_region_trunk]
      set_dont_touch $held
      set_dont_touch [get_cells [$trunk getName]]
      set_dont_touch [get_nets -of_objects [get_pins [$trunk getName]/X]]
    }
    set_dont_touch [get_nets [$net getName]]
    if {$start eq "mux"} { set_dont_touch [get_cells $root.u_gate.u_cell] }
    puts "regions $key: [llength $taken] builder cells taken out, [llength $sinks] sinks, $slot drivers, [expr {$count > 0 ? [llength $groups] : 0}] regions"
  }
  if {[llength $::sram_buffers]} { set_dont_touch [get_cells $::sram_buffers] }
  return $nets
}

# The head of each driver: the region feed or clock gate at the end of its line
proc region_heads {key} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${key}_region_driver* [$inst getName]]} continue
    set pin [get_pins [$inst getName]/X]
    while {1} {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
      set cell [get_cells -of_objects [lindex $loads 0]]
      set name [get_full_name $cell]
      if {[llength $loads] != 1 || [string match *_region_feed* $name] || [string match *dlclkp* [get_name [get_lib_cells -of_objects $cell]]]} break
      set pin [get_pins -of_objects $cell -filter "direction==output"]
    }
    lappend heads [list $name [$inst getName]]
  }
  return $heads
}

proc head_latest {head} {
  set latest -1e9
  set pending [get_pins -of_objects [get_cells $head] -filter "direction==output"]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      if {[get_property $load is_register_clock]} {
        set arrival [get_property $load arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
        continue
      }
      foreach out [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] { lappend pending $out }
    }
  }
  return $latest
}

proc driver_delays {driver} {
  set delays {}
  set pin [get_pins $driver/A]
  while {1} {
    set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set cell [get_cells -of_objects $source]
    if {![string match *_region_delay* [get_full_name $cell]]} break
    lappend delays [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $delays
}

# Takes a delay cell out of its line: its loads go onto its input net.
proc drop_delay {cell} {
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    [$iterm getInst] setDoNotTouch 1
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
}

proc set_held {cells nets held} {
  foreach cell $cells { if {$held} { set_dont_touch [get_cells $cell] } else { unset_dont_touch [get_cells $cell] } }
  foreach net $nets { if {$held} { set_dont_touch $net } else { unset_dont_touch $net } }
}

# A head later than the target steps one delay cell down a size, or drops its smallest one, and an
# earlier one gains a cell. The estimate command is the stage's own (placement or global routes).
proc regions_balance {estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set masters [dict keys $::region_delays]
  foreach group $::region_groups {
    for {set round 0} {$round < 10} {incr round} {
      {*}$estimate
      set entries {}
      foreach key $group {
        foreach head [region_heads $key] {
          lassign $head name driver
          lappend entries [list $name $driver [head_latest $name] [driver_delays $driver] $key]
        }
      }
      set natural [lmap entry $entries { expr {[llength [lindex $entry 3]] ? [continue] : [lindex $entry 2]} }]
      set target [expr {[llength $natural] ? [tcl::mathfunc::max {*}$natural] : [tcl::mathfunc::max {*}[lmap e $entries { lindex $e 2 }]]}]
      set changed 0
      foreach entry $entries {
        lassign $entry name driver latest delays key
        if {$latest > $target + 0.03 && [llength $delays]} {
          # The nearest delay cell that has a smaller size takes it, or the nearest one goes
          set cell [lindex $delays 0]
          set index -1
          foreach candidate $delays {
            set at [lsearch -exact $masters [get_name [get_lib_cells -of_objects [get_cells $candidate]]]]
            if {$at >= 0 && $at + 1 < [llength $masters]} { set cell $candidate; set index $at; break }
          }
          if {$index < 0} {
            drop_delay $cell
          } else {
            set nets [list [get_nets -of_objects [get_pins $cell/X]] [get_nets -of_objects [get_pins $cell/A]]]
            set_held [list $cell] $nets 0
            replace_cell [get_cells $cell] [lindex $masters [expr {$index + 1}]]
            set_held [list $cell] $nets 1
          }
          incr changed
          continue
        }
        set need [expr {$target - $latest - 0.02}]
        foreach {master delay} $::region_delays {
          if {$delay > $need} continue
          set input [get_pins $driver/A]
          set net [get_nets -of_objects $input]
          set_held [list $driver] [list $net] 0
          set box [[sta::sta_to_db_inst [get_cells $driver]] getBBox]
          set cell [insert_buffer -buffer_cell $master -load_pins $input \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 3}]] \
            -buffer_name ${key}_region_delay -net_name ${key}_region_delay]
          set_held [list [$cell getName] $driver] [list $net [get_nets -of_objects [get_pins [$cell getName]/X]]] 1
          incr changed
          break
        }
      }
      detailed_placement
      puts "region balance $group round $round: target [format %.3f $target], $changed changes"
      if {!$changed} break
    }
    foreach entry $entries { puts [format "  %-44s %.3f  %d delay cells" [lindex $entry 0] [lindex $entry 2] [llength [lindex $entry 3]]] }
  }
}

# SMALL REGIONS
# For a region of a few sinks spread between SRAM clock pins and registers the builder can grow a
# deep tree: seven levels below four sinks, whose head then set the balance target 0.2 ns above
# the kept layout's (run r18, seed build of a4). Such a tree is taken down again, and the region
# feed drives its sinks directly.
set ::region_flat_sinks 8
set ::region_flat_levels 3

proc tree_levels {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set deepest [expr {max($deepest, 1 + [tree_levels [$output getNet]])}]
      }
    }
  }
  return $deepest
}

proc region_flatten {} {
  set block [ord::get_db_block]
  set feeds [lmap inst [$block getInsts] {
    expr {[string match *_region_feed* [$inst getName]] && ![string match clkbuf_* [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $feeds {
    set net [[$inst findITerm X] getNet]
    set levels [tree_levels $net]
    if {$levels <= $::region_flat_levels} continue
    set taken {}
    set sinks {}
    take_down $net
    if {[llength $sinks] > $::region_flat_sinks} continue
    foreach iterm $sinks {
      if {[$iterm getNet] ne $net} { $iterm disconnect; $iterm connect $net }
    }
    foreach cell $taken {
      foreach iterm [$cell getITerms] {
        set inner [$iterm getNet]
        if {$inner ne "NULL" && $inner ne $net && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $inner }
      }
      odb::dbInst_destroy $cell
    }
    puts "region flatten: [$inst getName], [llength $sinks] sinks below $levels levels of [llength $taken] cells"
  }
}

# FEED LINES
# The builder buffers each line from a driver to its region feed or local gate with inverters of
# its own choosing: clkinv_4 pairs took 0.39 ns a stage on an 800 um line where clkinv_8 and
# clkinv_4 took 0.28 and 0.30 (run r18, seed build of a4). Every cell on a feed line is made the
# largest of its kind, so that a line's delay follows its length.
proc feed_upsize {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_.*_region_feed\d+$} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__(?:clkinv|clkbuf))_(\d+)$} $master -> kind size] || $size == 16} continue
    replace_cell [get_cells [$inst getName]] ${kind}_16
    incr count
  }
  puts "feed lines: $count cells made the largest of their kind"
}

# SLEW SPLIT
# The builder's trees below the local gates are kept from the first build, and one of them came out
# with an inv_16 driving five clkinv_16 leaves (0.27 pF, 0.37 ns of slew at ss on routed wires),
# which put eleven of the leaves' registers at 151 ps of slew at tt (layout b20, run r16). A
# builder net whose driver's slew at ss exceeds the limit on placement estimates gets a second
# driver of the same cell on the same input, which takes the half of the loads (k-means of two)
# farther from the first; both halves keep the net's polarity and level. The new driver stands beside
# the first, since one placed among its loads drew an 823 um wire from the net above and set the
# balance target of a perturbed build (run r18, rows build of a4). The new driver loads the
# net above, so a net is split only where that net's driver is a buffer or inverter with slew to
# spare: split without that guard, the first stages below the local gates slowed the gates, and
# two of three perturbed builds went over 3.40 ns (run r17, layout x2).
proc clock_split {limit} {
  set block [ord::get_db_block]
  set split 0
  set seen {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_\d+$} [$master getName]]} continue
    set output NULL
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] < 2} continue
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend seen [list $slew [$inst getName] [llength $loads]]
    if {$slew <= $limit} continue
    set parent NULL
    foreach candidate [[$input getNet] getITerms] { if {[$candidate isOutputSignal]} { set parent $candidate } }
    if {$parent eq "NULL" || ![regexp {__(clkbuf|clkinv|buf|inv)_\d+$} [[[$parent getInst] getMaster] getName]]} continue
    set parent_pin [get_pins "[[$parent getInst] getName]/[[$parent getMTerm] getName]"]
    if {max([get_property $parent_pin slew_max_rise], [get_property $parent_pin slew_max_fall]) > $::region_split_parent} continue
    lassign [regions [lmap iterm $loads { centre_of $iterm }] 2] assign centres
    set moved [lmap iterm $loads which $assign { expr {$which == 1 ? $iterm : [continue]} }]
    if {![llength $moved] || [llength $moved] == [llength $loads]} continue
    set clone [odb::dbInst_create $block $master "[$inst getName]_split"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split"]
    $clone_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $clone_net setNonDefaultRule [$net getNonDefaultRule] }
    [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
    foreach iterm $moved {
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $clone_net
      [$iterm getInst] setDoNotTouch $held
    }
    set box [$inst getBBox]
    $clone setLocation [$box xMin] [expr {[$box yMax] + 2720}]
    $clone setPlacementStatus PLACED
    incr split
    puts [format "clock split: %s (%s, %d loads, %.3f ns) shares %d loads with %s" [$inst getName] \
      [string map {sky130_fd_sc_hd__ ""} [$master getName]] [llength $loads] $slew [llength $moved] [$clone getName]]
  }
  global_connect
  set seen [lsort -real -decreasing -index 0 $seen]
  puts "clock split: $split nets split over [format %.2f $limit] ns; slowest before: [lmap e [lrange $seen 0 4] { format {%s %.3f (%d)} [lindex $e 1] [lindex $e 0] [lindex $e 2] }]"
}
