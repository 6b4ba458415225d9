# CLOCK SKEW AND INSERTION DELAY BY DOMAIN
# Run by openroad on a DEF with the slow Liberty, the SRAM run-time views and the functional
# constraints. Every input is required, and a missing file, clock, root or sink fails the run.
proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc existing {names} {
  foreach name $names {
    if {![file isfile $name]} {
      fail "no file $name"
    }
  }
  return $names
}

# INPUTS
set lefs [existing [setting CLOCK_LEFS]]
set libs [existing [setting CLOCK_LIBS]]
set def [existing [setting CLOCK_DEF]]
set sdc [existing [setting CLOCK_SDC]]
set parasitics [setting CLOCK_PARASITICS]
set max_skew [setting CLOCK_MAX_SKEW]
set max_insertion [setting CLOCK_MAX_INSERTION]
set report_file [setting CLOCK_REPORT]

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
source [file join [file dirname [info script]] clock_common.tcl]

# Routed layouts are extracted with the kit's maximum rules, as for sign-off at ss, unless a SPEF
# extracted before is given. A placed layout (with parasitics = placement) takes the platform's
# wire estimates instead.
if {$parasitics eq "placement"} {
  source [existing [setting CLOCK_SET_RC]]
  estimate_parasitics -placement
} elseif {[file extension $parasitics] eq ".spef"} {
  read_spef [existing $parasitics]
} else {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file [existing $parasitics]
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
}

# A tree driver without parasitics would time its wire as free, so the drivers that lack them are
# listed here and each tree is checked against the list (unloaded nets are on it too).
set annotation [file rootname $report_file].annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [read $channel] "\n"]
close $channel
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0]]} {
  fail "no parasitic annotation report"
}
foreach line [lrange $lines 1 end] {
  if {[string trim $line] ne "" && ![string match Found* $line]} {
    set unannotated([string trim $line]) 1
  }
}

# Wrapper, clock and port of each domain. The ungated branch starts at the head cell of an rx_clk
# domain, or leaves the root mux ahead of the root gate, and is counted in its own domain.
set domains {
  reference u_ref_clock tx_clk
  correction u_cor_clock rx_clk
  estimator u_est_clock rx_clk
  control u_ctl_clock hclk
}

# TREE WALK
# From a driver pin, every load pin is either a register or macro clock pin (a sink) or an
# input of a tree cell (buffer, inverter or clock gate), whose outputs are walked in turn. Each driver pin is a node,
# with the node above it as its parent.
proc walk {driver parent} {
  upvar 1 sinks sinks parents parents children children inputs inputs entry entry
  set parents($driver) $parent
  set children($driver) {}
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {$net eq ""} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $driver]]
  }
  if {$net eq ""} {
    fail "no net at $driver"
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set name [get_full_name $load]
    if {[get_property $load is_register_clock]} {
      lappend children($driver) $name
      set parents($name) $driver
      lappend sinks $name
      continue
    }
    set cell [get_cells -of_objects $load]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set next [get_full_name $output]
      # An antenna repair cell has no load on its output.
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net eq "" || ![llength [get_pins -quiet -of_objects $output_net -filter "direction==input"]]} {
        continue
      }
      if {[info exists parents($next)]} {
        fail "the clock tree at $next is reached twice"
      }
      set inputs($name) $driver
      set entry($next) $name
      lappend children($driver) $next
      walk $next $driver
    }
  }
}

# The rising edge reaches a node on the transition with the smaller arrival, since the other
# one comes from the falling edge of the clock, half a period later.
proc arrivals {pin} {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [sta::get_port_pin [get_ports $pin]]
  }
  set late_rise [get_property $object arrival_max_rise]
  set late_fall [get_property $object arrival_max_fall]
  if {$late_rise eq "" && $late_fall eq ""} {
    fail "no clock arrival at $pin"
  }
  if {$late_fall eq "" || ($late_rise ne "" && $late_rise <= $late_fall)} {
    return [list $late_rise [get_property $object arrival_min_rise]]
  }
  return [list $late_fall [get_property $object arrival_min_fall]]
}

# A register or macro takes the falling edge of its clock when the pin's late fall comes ahead of
# its late rise, since the fall then comes from the clock's rising edge.
proc inverted {pin} {
  set object [get_pins $pin]
  set late_rise [get_property $object arrival_max_rise]
  set late_fall [get_property $object arrival_max_fall]
  return [expr {$late_fall ne "" && ($late_rise eq "" || $late_fall < $late_rise)}]
}

# Driver pins from a domain root, or from the clock port, down to a node
proc chain {node tops} {
  upvar 1 parents parents
  set nodes [list $node]
  while {$node ni $tops && $parents($node) ne ""} {
    set node $parents($node)
    set nodes [linsert $nodes 0 $node]
  }
  return $nodes
}

# Skew with reconvergence credit: a pair of sinks that part at a node shares the path up to
# it, so the spread of late over early arrival at that node is taken off their skew.
proc subtree {node} {
  upvar 1 children children late late early early worst worst
  if {![info exists children($node)]} {
    return [list $late($node) $early($node)]
  }
  set branches {}
  foreach child $children($node) {
    lappend branches [subtree $child]
  }
  set credit [expr {$late($node) - $early($node)}]
  set latest -1e9
  set earliest 1e9
  foreach branch $branches {
    lassign $branch branch_late branch_early
    if {$latest > -1e9} {
      set worst [expr {max($worst, $latest - $branch_early - $credit, $branch_late - $earliest - $credit)}]
    }
    set latest [expr {max($latest, $branch_late)}]
    set earliest [expr {min($earliest, $branch_early)}]
  }
  return [list $latest $earliest]
}

proc master_name {pin} {
  string map {sky130_fd_sc_hd__ ""} [get_name [get_lib_cells -of_objects [get_cells -of_objects [get_pins $pin]]]]
}

# Routed length and direct distance of one stage, from a driver pin to the path's own load
proc stage {driver load} {
  global stage_figures routed_layout
  set key "$driver $load"
  if {![info exists stage_figures($key)]} {
    set routed [routed_length $driver $load]
    if {$routed eq "unreached" || ($routed eq "unrouted" && $routed_layout)} {
      fail "no routed length from $driver to $load ($routed)"
    }
    set stage_figures($key) [list $routed [distance [pin_location $driver] [pin_location $load]]]
  }
  return $stage_figures($key)
}

proc length_text {length} {
  if {[string is double -strict $length]} {
    return [format %.0f $length]
  }
  return -
}

# MEASURE
# The detour rule takes the 50 latest sinks of each domain. A path whose direct steps, summed from
# the first cell after the pin down to the sink, exceed the sink's distance from the pin by more
# than 500 um has gone out and back.
set detour_paths 50
set detour_margin 500.0
set routed_layout [expr {$parasitics ne "placement"}]
set rows {}
set branch_lines {}
set inverted_lines {}
set inverted_total 0
set listing {}
set detour_listing {}
set detour_lines {}
set detour_total 0
set failed 0
set covered {}
foreach {domain root clock} $domains {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in $sdc"
  }
  if {[catch {domain_roots $root} roots]} {
    fail $roots
  }
  set roots [lmap pin $roots { get_full_name $pin }]
  set gate [get_pins -quiet $root.u_gate.u_cell/GCLK]
  if {$gate eq ""} {
    fail "no root gate under $root"
  }
  foreach top $roots {
    if {[lsearch -exact [lmap found [get_property [get_pins $top] clocks] { get_full_name $found }] $clock] < 0} {
      fail "clock $clock does not reach $top"
    }
  }

  # Common path from the port to the domain's roots
  array unset parents
  array unset children
  array unset inputs
  array unset entry
  set sinks {}
  set common ""
  foreach top $roots {
    set pin [clock_input [get_cells -of_objects [get_pins $top]] $clock]
    set entry($top) [get_full_name $pin]
    set path {}
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver eq ""} {
        set first_load [get_full_name $pin]
        break
      }
      set path [linsert $path 0 [get_full_name $driver]]
      set pin [clock_input [get_cells -of_objects $driver] $clock]
      set entry([get_full_name $driver]) [get_full_name $pin]
    }
    set path [linsert $path 0 $clock]
    if {$common ne "" && $path ne $common} {
      fail "the roots of $domain have different paths from $clock"
    }
    set common $path
  }
  set parent ""
  foreach step $common {
    set parents($step) $parent
    set children($step) {}
    if {$parent ne ""} {
      lappend children($parent) $step
    }
    set parent $step
  }
  foreach top $roots {
    lappend children($parent) $top
    walk $top $parent
  }

  if {![llength $sinks]} {
    fail "$domain has no register or macro clock pin"
  }
  foreach name [array names children] {
    if {[info exists unannotated($name)]} {
      fail "the clock net driven by $name has no parasitics"
    }
  }
  lappend covered {*}$sinks

  # Arrivals at every node and sink. The driving cell of the constraints stands for the chip's
  # clock driver outside the pin, so insertion counts from the arrival at the first cell on the
  # port's net (the wire to it is a few microns long).
  foreach name [array names parents] {
    lassign [arrivals $name] late($name) early($name)
  }
  set pin_arrival [lindex [arrivals $first_load] 0]
  set insertion_max -1e9
  set insertion_min 1e9
  set latest_sink ""
  set macros 0
  foreach sink $sinks {
    set insertion [expr {$late($sink) - $pin_arrival}]
    if {$insertion > $insertion_max} {
      set insertion_max $insertion
      set latest_sink $sink
    }
    set insertion_min [expr {min($insertion_min, $insertion)}]
    if {[string match *u_macro/* $sink]} {
      incr macros
    }
  }
  set worst 0.0
  subtree $clock

  # Sinks of the wrong clock sense
  set wrong_sense {}
  foreach sink $sinks {
    if {[inverted $sink]} {
      lappend wrong_sense $sink
    }
  }
  incr inverted_total [llength $wrong_sense]
  if {[llength $wrong_sense]} {
    lappend inverted_lines [format "%-11s %d sinks take the falling edge of %s" $domain [llength $wrong_sense] $clock]
    foreach sink [lrange [lsort -dictionary $wrong_sense] 0 9] {
      lappend inverted_lines "  $sink"
    }
  }

  # Sink listing
  foreach sink [lsort -dictionary $sinks] {
    lappend listing [join [list sink $domain $sink [format %.4f [expr {$late($sink) - $pin_arrival}]] [join [chain $parents($sink) $roots]]] "\t"]
  }
  foreach input [lsort -dictionary [array names inputs]] {
    lassign [arrivals $input] input_late
    lappend listing [join [list node $domain $input [format %.4f [expr {$input_late - $pin_arrival}]] \
      [join [chain $inputs($input) $roots]]] "\t"]
  }

  # Detours on the latest paths
  set origin [port_location $clock]
  set domain_detours 0
  set worst_excess -1e9
  set groups {}
  set latest_first [lsort -real -decreasing -index 1 [lmap sink $sinks { list $sink $late($sink) }]]
  foreach item [lrange $latest_first 0 [expr {$detour_paths - 1}]] {
    set sink [lindex $item 0]
    set nodes [lrange [chain $parents($sink) {}] 1 end]
    set loads [concat [lmap node [lrange $nodes 1 end] { set entry($node) }] [list $sink]]
    set stage_lines {}
    set steps 0.0
    foreach driver $nodes load $loads {
      lassign [stage $driver $load] routed direct
      set steps [expr {$steps + $direct}]
      lappend stage_lines [format "    %-52s %-16s %8s %7.0f  to %s" $driver [master_name $driver] [length_text $routed] $direct $load]
    }
    set reach [distance $origin [pin_location $sink]]
    set excess [expr {$steps - $reach}]
    set verdict [expr {$excess > $detour_margin ? "detour" : "ok"}]
    set summary [format "steps %.0f um, sink %.0f um from %s, excess %.0f um: %s" $steps $reach $clock $excess $verdict]
    lappend detour_listing "$domain [get_full_name [get_pins $sink]] [format %.3f [expr {$late($sink) - $pin_arrival}]] ns"
    lappend detour_listing [format "    %-52s %-16s %8s %7s" "stage driver" cell routed direct] {*}$stage_lines "    $summary"
    if {$excess > $worst_excess} {
      set worst_excess $excess
      set worst_path $sink
    }
    if {$verdict eq "detour"} {
      incr domain_detours
      dict lappend groups [lrange $stage_lines 0 end-1] [list $sink [lindex $stage_lines end] $summary [expr {$late($sink) - $pin_arrival}]]
    }
  }
  incr detour_total $domain_detours
  if {$domain_detours} {
    set failed 1
  }
  lappend detour_lines [format "%-11s %d latest sinks: %d detours, largest excess %.0f um (%s)" $domain \
    [expr {min($detour_paths, [llength $sinks])}] $domain_detours $worst_excess $worst_path]
  dict for {shared members} $groups {
    lappend detour_lines "  detour through:" {*}$shared
    foreach member $members {
      lassign $member sink last summary insertion
      lappend detour_lines [format "  %s %.3f ns" $sink $insertion] $last "      $summary"
    }
  }

  set verdict PASS
  if {$worst > $max_skew || $insertion_max > $max_insertion || [llength $wrong_sense]} {
    set verdict FAIL
    set failed 1
  }
  lappend rows [list $domain $clock [llength $sinks] $macros $insertion_min $insertion_max $worst $verdict $latest_sink]

  # Ungated branch: below the head cell of an rx_clk domain, or else the sinks whose path leaves
  # the mux ahead of the root gate, with the domain's mean arrival over its registers
  set gate_node [get_full_name $gate]
  set branch_root [lindex $roots end]
  set free {}
  set total 0.0
  set registers 0
  foreach sink $sinks {
    set path [chain $parents($sink) {}]
    if {([llength $roots] > 1 && $branch_root in $path) || ([llength $roots] == 1 && $gate_node ni $path)} {
      lappend free $sink
    }
    if {![string match *u_macro/* $sink]} {
      set total [expr {$total + $late($sink) - $pin_arrival}]
      incr registers
    }
  }
  set branch_line [format "%-11s mean %.3f ns over %d registers" $domain [expr {$total / max(1, $registers)}] $registers]
  set cell_lines {}
  if {[llength $free]} {
    set first [lindex $free 0]
    set last $first
    foreach sink $free {
      if {$late($sink) < $late($first)} { set first $sink }
      if {$late($sink) > $late($last)} { set last $sink }
    }
    append branch_line [format "; ungated branch %d sinks, earliest %.3f ns (%s), latest %.3f ns (%s)" [llength $free] \
      [expr {$late($first) - $pin_arrival}] $first [expr {$late($last) - $pin_arrival}] $last]

    # Delay and padding cells: a delay cell, or a cell that drives one load only, which is
    # padding when that load lies within 30 um along the wire
    set branch_cells {}
    foreach sink $free {
      set path [chain $parents($sink) {}]
      foreach node [lrange $path [lsearch -exact $path $branch_root] end] {
        dict set branch_cells $node 1
      }
    }
    set padding 0
    set delay_total 0.0
    foreach node [lsort -dictionary [dict keys $branch_cells]] {
      set master [master_name $node]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $node]] -filter "direction==input"]
      set delay_cell [expr {[string match clkdlybuf* $master] || [string match dlygate* $master] || [string match dlymetal* $master]}]
      if {!$delay_cell && [llength $loads] != 1} {
        continue
      }
      set delay [expr {$late($node) - [lindex [arrivals $entry($node)] 0]}]
      set delay_total [expr {$delay_total + $delay}]
      set note [format "%d loads" [llength $loads]]
      if {[llength $loads] == 1} {
        set load [get_full_name $loads]
        lassign [stage $node $load] routed direct
        set near [expr {[string is double -strict $routed] ? $routed : $direct}]
        set note [format "one load %s um routed, %.0f um direct%s" [length_text $routed] $direct [expr {$near < 30.0 ? ", padding" : ""}]]
      }
      lappend cell_lines [format "    %-52s %-16s %.3f ns  %s" [get_full_name [get_cells -of_objects [get_pins $node]]] $master $delay $note]
    }
    set cell_lines [linsert $cell_lines 0 [format "  branch root %s: %d delay or padding cells, %.3f ns in all" \
      $branch_root [llength $cell_lines] $delay_total]]
  }
  lappend branch_lines $branch_line {*}$cell_lines
  array unset late
  array unset early
}

# Every register must hang on one of the domain trees.
set stray 0
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin is_register_clock]} {
    set all([get_full_name $pin]) 1
  }
}
foreach sink $covered {
  unset -nocomplain all($sink)
}
set stray [array size all]
if {$stray} {
  set failed 1
}

# REPORT
set out [open $report_file w]
foreach channel [list stdout $out] {
  puts $channel "Clock skew and insertion delay at ss with OCV, from the clock pin (limits: skew $max_skew ns, insertion $max_insertion ns)"
  puts $channel "DEF $def"
  puts $channel "parasitics $parasitics"
  puts $channel ""
  puts $channel [format "%-11s %-7s %6s %6s %10s %10s %8s %-5s %s" domain clock sinks macros "insert min" "insert max" skew check "latest sink"]
  foreach row $rows {
    lassign $row domain clock count macros low high skew verdict latest_sink
    puts $channel [format "%-11s %-7s %6d %6d %10.3f %10.3f %8.3f %-5s %s" $domain $clock $count $macros $low $high $skew $verdict $latest_sink]
  }
  puts $channel ""
  foreach line $branch_lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Detours on the $detour_paths latest paths of each domain (stage: driver, routed length to the path's own load, direct distance, in um)"
  foreach line $detour_lines {
    puts $channel $line
  }
  puts $channel "paths with a detour: $detour_total"
  puts $channel ""
  if {$inverted_total} {
    puts $channel "sinks clocked on the falling edge: $inverted_total"
    foreach line $inverted_lines {
      puts $channel $line
    }
    puts $channel ""
  }
  puts $channel "register clock pins outside every domain tree: $stray"
  if {$stray} {
    foreach name [lrange [lsort [array names all]] 0 9] {
      puts $channel "  $name"
    }
  }
  puts $channel [expr {$failed ? "clock report: FAIL" : "clock report: PASS"}]
}
close $out

set out [open [file rootname $report_file].detours w]
puts $out [join $detour_listing "\n"]
close $out

set sink_file [file rootname $report_file].sinks
set out [open $sink_file w]
puts $out [join {kind domain pin insertion chain} "\t"]
foreach line $listing {
  puts $out $line
}
close $out
exit $failed
