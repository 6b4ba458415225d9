# RX_CLK TREE GEOMETRY BY DOMAIN AND LOCAL GATE
# Run by openroad on a DEF with the slow Liberty, the SRAM run-time views and the functional
# constraints, with the parasitics that the clock report extracted or with placement estimates.
# A missing input, clock, root or arrival fails the run.
proc fail {message} {
  puts "clock geometry: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

foreach name {GEOMETRY_LEFS GEOMETRY_LIBS GEOMETRY_DEF GEOMETRY_SDC} {
  foreach file [setting $name] {
    if {![file isfile $file]} {
      fail "no file $file"
    }
  }
}
set parasitics [setting GEOMETRY_PARASITICS]
set report_file [setting GEOMETRY_REPORT]

foreach lef [setting GEOMETRY_LEFS] {
  read_lef $lef
}
foreach lib [setting GEOMETRY_LIBS] {
  read_liberty $lib
}
read_def [setting GEOMETRY_DEF]
set ::clock_tree_built 1
read_sdc [setting GEOMETRY_SDC]
if {$parasitics eq "placement"} {
  source [setting GEOMETRY_SET_RC]
  estimate_parasitics -placement
} elseif {[file isfile $parasitics]} {
  read_spef $parasitics
} else {
  fail "no parasitics $parasitics"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

source [file join [file dirname [info script]] clock_common.tcl]

# A pin's own place, so that a macro's clock pin counts at its corner, not at the macro's centre
proc location {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $dbu}] [expr {$y / $dbu}]
}

proc is_gate {cell} {
  string match *lclkp* [get_full_name [get_lib_cells -of_objects $cell]]
}

# TREE WALK
# Every sink records its path as a list of driver pins from the root mux output down, and the
# clock gate that it lies behind.
proc walk {driver path gate} {
  upvar 1 sink_path sink_path sink_gate sink_gate
  set net [get_nets -of_objects [get_pins $driver]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $load is_register_clock]} {
      set name [get_full_name $load]
      set sink_path($name) [concat $path [list $driver]]
      set sink_gate($name) $gate
      continue
    }
    set cell [get_cells -of_objects $load]
    set next_gate $gate
    if {[is_gate $cell]} {
      set next_gate [get_full_name $cell]
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net eq "" || ![llength [get_pins -quiet -of_objects $output_net -filter "direction==input"]]} {
        continue
      }
      walk [get_full_name $output] [concat $path [list $driver]] $next_gate
    }
  }
}

# Cells and straight stage lengths from the pin to a sink
proc path_figures {sink origin} {
  upvar 1 sink_path sink_path
  set length [distance $origin [location [get_pins [lindex $sink_path($sink) 0]]]]
  set previous [lindex $sink_path($sink) 0]
  foreach driver [lrange $sink_path($sink) 1 end] {
    set length [expr {$length + [distance [location [get_pins $previous]] [location [get_pins $driver]]]}]
    set previous $driver
  }
  set length [expr {$length + [distance [location [get_pins $previous]] [location [get_pins $sink]]]}]
  list [llength $sink_path($sink)] $length
}

proc group_row {title members origin start} {
  upvar 1 sink_path sink_path arrival arrival
  set xs {}
  set ys {}
  set far 0.0
  set farthest ""
  set earliest ""
  set latest ""
  set total 0.0
  foreach sink $members {
    lassign [location [get_pins $sink]] x y
    lappend xs $x
    lappend ys $y
    set reach [distance $origin [list $x $y]]
    if {$reach > $far} {
      set far $reach
      set farthest $sink
    }
    if {$earliest eq "" || $arrival($sink) < $arrival($earliest)} {
      set earliest $sink
    }
    if {$latest eq "" || $arrival($sink) > $arrival($latest)} {
      set latest $sink
    }
    set total [expr {$total + $arrival($sink) - $start}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  lassign [path_figures $earliest $origin] early_cells early_length
  lassign [path_figures $latest $origin] late_cells late_length
  format "%-44s %5d  %5.0f-%-5.0f %5.0f-%-5.0f %5.0f x %-5.0f %6.0f  %6.3f  %6.3f %2d %6.0f  %6.3f %2d %6.0f" \
    $title [llength $members] $x0 $x1 $y0 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}] $far \
    [expr {$total / [llength $members]}] \
    [expr {$arrival($earliest) - $start}] $early_cells $early_length \
    [expr {$arrival($latest) - $start}] $late_cells $late_length
}

# DOMAINS
set out [open $report_file w]
set header [format "%-44s %5s  %-11s %-11s %-13s %6s  %6s  %6s %2s %6s  %6s %2s %6s" \
  group sinks "x (um)" "y (um)" "box (um)" far mean early n route late n route]
foreach channel [list stdout $out] {
  puts $channel "rx_clk tree geometry at ss with OCV: DEF [setting GEOMETRY_DEF], parasitics $parasitics"
  puts $channel "far: farthest sink from the rx_clk pin (Manhattan, um); early, late: insertion (ns) of the earliest and"
  puts $channel "latest sink, with the cells on its path (n) and the sum of its stages' straight lengths from the pin (route, um)"
}
set origin [port_location rx_clk]
set all_sinks {}

# Both rx_clk domains of a release 2.0 layout hang below one shared mux, which heads each path
# as a domain's own mux did before.
set shared [lmap pin [get_pins -quiet u_rx_clock_mux.u_cell/X] { get_full_name $pin }]
foreach {domain root} {correction u_cor_clock estimator u_est_clock} {
  array unset sink_path
  array unset sink_gate
  if {[catch {domain_roots $root} roots]} {
    fail $roots
  }
  foreach start $roots {
    set cell [get_cells -of_objects $start]
    walk [get_full_name $start] $shared [expr {[is_gate $cell] ? [get_full_name $cell] : ""}]
  }
  if {![array size sink_path]} {
    fail "$domain has no sinks"
  }
  set first [get_pins -of_objects [get_nets rx_clk] -filter "direction==input"]
  set start [late_arrival [lindex $first 0]]
  foreach sink [array names sink_path] {
    set arrival($sink) [late_arrival [get_pins $sink]]
    lappend all_sinks $sink
  }
  set domain_sinks($domain) [array names sink_path]
  set root_gate $root.u_gate.u_cell
  set groups [dict create]
  foreach sink [array names sink_path] {
    set gate $sink_gate($sink)
    set free [expr {[lsearch -exact $sink_path($sink) "$root_gate/GCLK"] < 0}]
    if {$free} {
      set key "ungated branch"
    } elseif {$gate eq $root_gate} {
      set key "root gate, no local gate"
    } else {
      set key [string map {.u_cell "" "\\" ""} $gate]
    }
    dict lappend groups $key $sink
  }
  foreach channel [list stdout $out] {
    puts $channel "\n=== $domain from [join [lmap pin $roots { get_full_name $pin }] { and }], rx_clk pin at [format {(%.0f, %.0f)} {*}$origin] um"
    puts $channel $header
    if {[catch {puts $channel [group_row "all sinks" [array names sink_path] $origin $start]} message]} { puts $::errorInfo; exit 1 }
    foreach key [lsort -dictionary [dict keys $groups]] {
      puts $channel [group_row $key [dict get $groups $key] $origin $start]
    }
  }
}

# MEAN ARRIVALS
# The port budgets count from the mean rx_clk arrival over the registers of both domains.
proc mean {pins} {
  upvar 1 arrival arrival start start
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + $arrival($pin) - $start}]
  }
  expr {$total / max(1, [llength $pins])}
}
set registers [lsearch -all -inline -not $all_sinks *u_macro/*]
set common [mean $registers]
# Registers on the receive and corrected-out ports, through buffers and inverters only
proc register_clock_pin {cell} {
  get_pins -quiet -of_objects $cell -filter "is_register_clock"
}
set port_registers {}
foreach direction {input output} {
  set pending {}
  foreach port [get_ports {rx_tdata[*] rx_tvalid rx_tready cor_tdata[*] cor_tvalid cor_tready}] {
    if {[get_property $port direction] eq $direction} {
      lappend pending [get_nets [get_name $port]]
    }
  }
  for {set level 0} {$level < 6 && [llength $pending]} {incr level} {
    set next {}
    foreach net $pending {
      set side [expr {$direction eq "input" ? "input" : "output"}]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==$side"] {
        set cell [get_cells -of_objects $pin]
        set clock_pin [register_clock_pin $cell]
        if {$clock_pin ne ""} {
          lappend port_registers [get_full_name $clock_pin]
          continue
        }
        set master [get_lib_cells -of_objects $cell]
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
          continue
        }
        set other [expr {$direction eq "input" ? "output" : "input"}]
        foreach far [get_pins -quiet -of_objects $cell -filter "direction==$other"] {
          set far_net [get_nets -quiet -of_objects $far]
          if {$far_net ne ""} {
            lappend next $far_net
          }
        }
      }
    }
    set pending $next
  }
}
set port_registers [lsort -unique [lmap pin $port_registers { expr {[info exists arrival($pin)] ? $pin : [continue]} }]]
set low 1e9
set high -1e9
foreach pin $port_registers {
  set offset [expr {$arrival($pin) - $start - $common}]
  if {$offset < $low} { set low $offset; set low_pin $pin }
  if {$offset > $high} { set high $offset; set high_pin $pin }
}
foreach channel [list stdout $out] {
  puts $channel "\nmean rx_clk arrival over [llength $registers] registers of both domains: [format %.3f $common] ns"
  foreach domain {correction estimator} {
    set members [lsearch -all -inline -not $domain_sinks($domain) *u_macro/*]
    puts $channel [format "  %-10s mean %.3f ns over %d registers (%+.3f ns from the common mean)" $domain [mean $members] \
      [llength $members] [expr {[mean $members] - $common}]]
  }
  if {[llength $port_registers]} {
    puts $channel [format "port registers (%d): %+.3f to %+.3f ns from that mean (%s, %s)" [llength $port_registers] \
      $low $high $low_pin $high_pin]
  } else {
    puts $channel "port registers: none found"
  }
}
close $out
