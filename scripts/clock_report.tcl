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

# Routed layouts are extracted with the kit's maximum rules, as for sign-off at ss. A placed
# layout (with parasitics = placement) takes the platform's wire estimates instead.
if {$parasitics eq "placement"} {
  source [existing [setting CLOCK_SET_RC]]
  estimate_parasitics -placement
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

# Root, clock and port of each domain. The ungated branch leaves the root mux ahead of the
# root gate and is counted in its own domain.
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
  upvar 1 sinks sinks parents parents children children inputs inputs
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

# Driver pins from the root mux down to a node
proc chain {node top} {
  upvar 1 parents parents
  set nodes [list $node]
  while {$node ne $top && $parents($node) ne ""} {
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

# MEASURE
set rows {}
set branch_lines {}
set inverted_lines {}
set inverted_total 0
set listing {}
set failed 0
set covered {}
foreach {domain root clock} $domains {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in $sdc"
  }
  set mux_output [get_pins -quiet $root.u_mux.u_cell/X]
  set gate [get_pins -quiet $root.u_gate.u_cell/GCLK]
  if {$mux_output eq "" || $gate eq ""} {
    fail "no root mux or root gate under $root"
  }
  if {[lsearch -exact [lmap found [get_property $mux_output clocks] { get_full_name $found }] $clock] < 0} {
    fail "clock $clock does not reach $root"
  }

  # Common path from the port to the root mux
  array unset parents
  array unset children
  array unset inputs
  set sinks {}
  set node [get_full_name $mux_output]
  set path {}
  set pin [get_pins $root.u_mux.u_cell/A0]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      set first_load [get_full_name $pin]
      break
    }
    set path [linsert $path 0 [get_full_name $driver]]
    set pin [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] 0]
  }
  set path [linsert $path 0 $clock]
  set parent ""
  foreach step $path {
    set parents($step) $parent
    set children($step) {}
    if {$parent ne ""} {
      lappend children($parent) $step
    }
    set parent $step
  }
  lappend children($parent) $node
  walk $node $parent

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
  set top [get_full_name $mux_output]
  foreach sink [lsort -dictionary $sinks] {
    lappend listing [join [list sink $domain $sink [format %.4f [expr {$late($sink) - $pin_arrival}]] [join [chain $parents($sink) $top]]] "\t"]
  }
  foreach input [lsort -dictionary [array names inputs]] {
    lassign [arrivals $input] input_late
    lappend listing [join [list node $domain $input [format %.4f [expr {$input_late - $pin_arrival}]] \
      [join [chain $inputs($input) $top]]] "\t"]
  }

  set verdict PASS
  if {$worst > $max_skew || $insertion_max > $max_insertion || [llength $wrong_sense]} {
    set verdict FAIL
    set failed 1
  }
  lappend rows [list $domain $clock [llength $sinks] $macros $insertion_min $insertion_max $worst $verdict $latest_sink]

  # Ungated branch: the sinks whose path leaves the mux ahead of the root gate, with the domain's
  # mean arrival over its registers
  set gate_node [get_full_name $gate]
  set free {}
  set total 0.0
  set registers 0
  foreach sink $sinks {
    set node $parents($sink)
    while {$node ne "" && $node ne $gate_node} {
      set node $parents($node)
    }
    if {$node eq ""} {
      lappend free $sink
    }
    if {![string match *u_macro/* $sink]} {
      set total [expr {$total + $late($sink) - $pin_arrival}]
      incr registers
    }
  }
  set branch_line [format "%-11s mean %.3f ns over %d registers" $domain [expr {$total / max(1, $registers)}] $registers]
  if {[llength $free]} {
    set first [lindex $free 0]
    set last $first
    foreach sink $free {
      if {$late($sink) < $late($first)} { set first $sink }
      if {$late($sink) > $late($last)} { set last $sink }
    }
    append branch_line [format "; ungated branch %d sinks, earliest %.3f ns (%s), latest %.3f ns (%s)" [llength $free] \
      [expr {$late($first) - $pin_arrival}] $first [expr {$late($last) - $pin_arrival}] $last]
  }
  lappend branch_lines $branch_line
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

set sink_file [file rootname $report_file].sinks
set out [open $sink_file w]
puts $out [join {kind domain pin insertion chain} "\t"]
foreach line $listing {
  puts $out $line
}
close $out
exit $failed
