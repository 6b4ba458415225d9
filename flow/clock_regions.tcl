# GATED TREES BY REGION
# The builder starts every tree at the middle of its sinks, so sinks between the pin and that
# node pay for the trunk twice (detours of 500 to 1,650 um on the latest paths of layout b3, run
# r16). Each listed domain's gated tree is taken down below its root gate and built again: every
# local clock gate gets a feed of its own from a driver beside the root gate, the other sinks go
# into k-means regions, each fed from such a driver through a clkbuf_16 at its centre, and the
# builder grows the feeds and the regions' trees. The regions and gates are then balanced to one
# target by delay cells ahead of their drivers, the rx_clk domains together.
set ::region_counts {u_cor_clock 4 u_est_clock 16 u_ref_clock 8}
set ::region_groups {{u_cor_clock u_est_clock} {u_ref_clock}}
set ::region_lead 0.08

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

# k-means on sink centres, started from the sinks farthest apart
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
    set members [lrepeat $count {}]
    set index 0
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


set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::dbu $dbu
set region_nets {}
set feed_nets {}
set ::region_heads [dict create]
foreach {root count} $::region_counts {
  set gate [$block findInst $root.u_gate.u_cell]
  set net [[$gate findITerm GCLK] getNet]
  set taken {}
  set sinks {}
  take_down $net
  foreach iterm $sinks { $iterm disconnect; $iterm connect $net }
  foreach inst $taken {
    foreach iterm [$inst getITerms] {
      set inner [$iterm getNet]
      if {$inner ne "NULL" && $inner ne $net && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $inner }
    }
    odb::dbInst_destroy $inst
  }
  # Local clock gates get a feed line of their own; the other sinks go into regions
  set gates_only {}
  set rest {}
  foreach iterm $sinks {
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} { lappend gates_only $iterm } else { lappend rest $iterm }
  }
  set gate_box [$gate getBBox]
  set gx [expr {double([$gate_box xMin]) / $dbu}]
  set gy [expr {double([$gate_box yMax]) / $dbu + 4}]
  set slot 0
  foreach iterm $gates_only {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin \
      -location [list [expr {$gx + 5 * ($slot % 8)}] [expr {$gy + 3 * ($slot / 8)}]] -buffer_name ${root}_region_driver -net_name ${root}_region_feed]
    incr slot
    set_dont_touch [get_cells [$driver getName]]
    lappend feed_nets [get_full_name [get_nets -of_objects [get_pins [$driver getName]/X]]]
    dict lappend ::region_heads $root [[$iterm getInst] getName]
    puts "region $root gate line: [[$iterm getInst] getName]"
  }
  set sinks $rest
  set points [lmap iterm $sinks { centre_of $iterm }]
  lassign [regions $points $count] assign centres
  for {set c 0} {$c < $count} {incr c} {
    set pins {}
    foreach iterm $sinks which $assign {
      if {$which == $c} { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    if {![llength $pins]} continue
    lassign [lindex $centres $c] cx cy
    set feed [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name ${root}_region_feed -net_name ${root}_region]
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins [$feed getName]/A] \
      -location [list [expr {$gx + 5 * ($slot % 8)}] [expr {$gy + 3 * ($slot / 8)}]] -buffer_name ${root}_region_driver -net_name ${root}_region_feed]
    incr slot
    set_dont_touch [get_cells [list [$feed getName] [$driver getName]]]
    dict lappend ::region_heads $root [$feed getName]
    lappend region_nets [get_full_name [get_nets -of_objects [get_pins [$feed getName]/X]]]
    lappend feed_nets [get_full_name [get_nets -of_objects [get_pins [$driver getName]/X]]]
    puts [format "region %s %d: %d sinks, feed at %.0f %.0f" $root $c [llength $pins] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  }
  set_dont_touch [get_nets -of_objects [get_pins $root.u_gate.u_cell/GCLK]]
}

set ::region_delays {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.40
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.30
  sky130_fd_sc_hd__clkbuf_2 0.14
}
proc region_latest {feed} {
  set latest -1e9
  set pending [get_pins -of_objects [get_cells $feed] -filter "direction==output"]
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
proc driver_of_feed {feed} {
  set pin [lindex [get_pins -of_objects [get_cells $feed] -filter "direction==input && name!=GATE && name!=SCE"] 0]
  while {1} {
    set drv [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set cell [get_cells -of_objects $drv]
    if {[string match *_region_driver* [get_full_name $cell]]} { return [get_full_name $cell] }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
}

# BALANCE OF THE REGIONS
# Run after the feeds and regions have their trees.
proc balance_regions {} {
  set ::clock_tree_built 1
  source $::env(FUNC_SDC_FILE)
  # Both rx_clk domains are balanced to one target, so their means stay together; other domains
  # each to their own.
  detailed_placement
  proc measure_heads {roots} {
    set latest {}
    foreach root $roots {
      foreach feed [dict get $::region_heads $root] { dict set latest $feed [region_latest $feed] }
    }
    return $latest
  }
  foreach group $::region_groups {
    set feeds {}
    foreach root $group { lappend feeds {*}[dict get $::region_heads $root] }
    for {set round 0} {$round < 8} {incr round} {
      estimate_parasitics -placement
      set latest [measure_heads $group]
      set target [tcl::mathfunc::max {*}[dict values $latest]]
      set changed 0
      foreach feed $feeds {
        set lead [expr {[dict get $latest $feed] == $target ? 0 : $::region_lead}]
        set need [expr {$target - [dict get $latest $feed] - $lead - 0.02}]
        foreach {master delay} $::region_delays {
          if {$delay <= $need} {
            set driver [driver_of_feed $feed]
            set input [get_pins $driver/A]
            set net [get_nets -of_objects $input]
            unset_dont_touch $net
            unset_dont_touch [get_cells $driver]
            set box [[sta::sta_to_db_inst [get_cells $driver]] getBBox]
            set root [lindex [split [get_name [get_cells $driver]] _] 0]
            set cell [insert_buffer -buffer_cell $master -load_pins $input \
              -location [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMax]) / $::dbu + 3}]] \
              -buffer_name [string map {_region_driver _region_delay} [regsub {[0-9]+$} [get_name [get_cells $driver]] ""]] \
              -net_name [string map {_region_driver _region_delay} [regsub {[0-9]+$} [get_name [get_cells $driver]] ""]]]
            set_dont_touch [get_cells [list [$cell getName] $driver]]
            set_dont_touch $net
            set_dont_touch [get_nets -of_objects [get_pins [$cell getName]/X]]
            incr changed
            break
          }
        }
      }
      detailed_placement
      puts "region balance $group round $round: target [format %.3f $target], $changed delay cells added"
      foreach feed $feeds { puts [format "  %-40s %.3f" $feed [dict get $latest $feed]] }
      if {!$changed} break
    }
  }
}
