# CLOCK PATHS OF THE EARLIEST AND LATEST SINKS
# Run by openroad on the routed DEF with the slow Liberty, the functional constraints and the
# parasitics that the clock report extracted. Prints each stage of the two paths in every domain,
# with its cell and wire delay, the routed length from the stage's driver to the path's own load
# against the straight distance, and the farthest sink from the clock pin. A missing input, clock,
# root or arrival fails the run.
proc fail {message} {
  puts "clock paths: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

foreach name {PATHS_LEFS PATHS_LIBS PATHS_DEF PATHS_SDC} {
  foreach file [setting $name] {
    if {![file isfile $file]} {
      fail "no file $file"
    }
  }
}

foreach lef [setting PATHS_LEFS] {
  read_lef $lef
}
foreach lib [setting PATHS_LIBS] {
  read_liberty $lib
}
read_def [setting PATHS_DEF]
set ::clock_tree_built 1
read_sdc [setting PATHS_SDC]
# A placed layout (PATHS_SPEF=placement) takes the platform's wire estimates.
if {[setting PATHS_SPEF] eq "placement"} {
  source [setting PATHS_SET_RC]
  estimate_parasitics -placement
} elseif {[file isfile [setting PATHS_SPEF]]} {
  read_spef [setting PATHS_SPEF]
} else {
  fail "no file [setting PATHS_SPEF]"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

source [file join [file dirname [info script]] clock_common.tcl]

# Routed length from a driver to one load, shown as - on an unrouted layout
proc load_length {driver load} {
  set length [routed_length [get_full_name $driver] [get_full_name $load]]
  if {$length eq "unreached" || ($length eq "unrouted" && [setting PATHS_SPEF] ne "placement")} {
    fail "no routed length from [get_full_name $driver] to [get_full_name $load] ($length)"
  }
  if {$length eq "unrouted"} {
    return -
  }
  return [format %.0f $length]
}

# Stages from the clock port to a register clock pin, as input and output pins of each cell.
proc stages {sink clock} {
  set chain {}
  set pin [get_pins $sink]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      return [linsert $chain 0 [list port [get_full_name $port] [get_full_name $net] $pin]]
    }
    set chain [linsert $chain 0 [list cell $driver [get_full_name $net] $pin]]
    set pin [clock_input [get_cells -of_objects $driver] $clock]
  }
}

proc show_path {title sink clock} {
  set chain [stages $sink $clock]
  set first [lindex $chain 0]
  set port [lindex $first 1]
  set start [late_arrival [lindex $first 3]]
  set origin [port_location $port]
  puts "\n$title [get_full_name [get_pins $sink]]"
  puts [format "  %-62s %-26s %8s %8s %8s %7s %7s" stage cell "in" cell wire routed "direct"]
  set previous [lindex $first 3]
  set previous_location $origin
  set cell_total 0.0
  set wire_total 0.0
  set tree_cells 0
  foreach step [lrange $chain 1 end] {
    lassign $step kind driver net load
    set cell [get_cells -of_objects $driver]
    set master [get_full_name [get_lib_cells -of_objects $cell]]
    set input_arrival [late_arrival $previous]
    set output_arrival [late_arrival $driver]
    set load_arrival [late_arrival $load]
    set cell_delay [expr {$output_arrival - $input_arrival}]
    set wire_delay [expr {$load_arrival - $output_arrival}]
    set here [pin_location [get_full_name $driver]]
    set there [pin_location [get_full_name $load]]
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire_total [expr {$wire_total + $wire_delay}]
    incr tree_cells
    puts [format "  %-62s %-26s %8.3f %8.3f %8.3f %7.0f %7.0f" [get_full_name $driver] [string map {sky130_fd_sc_hd__ ""} $master] \
      [expr {$input_arrival - $start}] $cell_delay $wire_delay [load_length $driver $load] [distance $here $there]]
    set previous $load
  }
  set total [expr {[late_arrival [get_pins $sink]] - $start}]
  set first_wire [expr {[late_arrival [lindex $first 3]] - $start}]
  puts [format "  insertion %.3f ns: %d cells %.3f ns, wires %.3f ns; sink %.0f um from %s" \
    $total $tree_cells $cell_total [expr {$wire_total + $first_wire}] [distance $origin [pin_location $sink]] $port]
}

# DOMAINS
# Each domain's sinks are the register clock pins below its roots: the root gate and head cell of
# an rx_clk domain, or the root mux of the others and of a release 1.x layout.
set domains {
  reference u_ref_clock tx_clk
  correction u_cor_clock rx_clk
  estimator u_est_clock rx_clk
  control u_ctl_clock hclk
}
foreach {domain root clock} $domains {
  if {[catch {domain_roots $root} roots]} {
    fail $roots
  }
  set roots [lmap pin $roots { get_full_name $pin }]
  set sinks {}
  set pending $roots
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"] {
      if {[get_property $load is_register_clock]} {
        lappend sinks [get_full_name $load]
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
          lappend pending [get_full_name $output]
        }
      }
    }
  }
  if {![llength $sinks]} {
    fail "$domain has no sinks"
  }
  set latest ""
  set earliest ""
  set farthest ""
  set far 0.0
  set origin [port_location $clock]
  foreach sink $sinks {
    set arrival [late_arrival [get_pins $sink]]
    if {$latest eq "" || $arrival > $latest_arrival} {
      set latest $sink
      set latest_arrival $arrival
    }
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $sink
      set earliest_arrival $arrival
    }
    set reach [distance $origin [pin_location $sink]]
    if {$reach > $far} {
      set far $reach
      set farthest $sink
    }
  }
  puts "\n=== $domain ([llength $sinks] sinks): farthest sink [format %.0f $far] um from $clock ($farthest)"
  set first_cell [get_cells -of_objects [lindex [lindex [stages $latest $clock] 1] 1]]
  puts "  first cell after $clock: [get_full_name $first_cell] ([get_name [get_lib_cells -of_objects $first_cell]])"

  # Branches: the sinks behind the root gate, and the free-running rest below the head cell or
  # the root mux
  set start [late_arrival [lindex [lindex [stages $latest $clock] 0] 3]]
  foreach branch {gated free} {
    set count($branch) 0
    set low($branch) 1e9
    set high($branch) -1e9
  }
  foreach sink $sinks {
    set branch free
    foreach step [lrange [stages $sink $clock] 1 end] {
      if {[get_full_name [lindex $step 1]] eq "$root.u_gate.u_cell/GCLK"} {
        set branch gated
      }
    }
    set insertion [expr {[late_arrival [get_pins $sink]] - $start}]
    incr count($branch)
    set low($branch) [expr {min($low($branch), $insertion)}]
    if {$insertion > $high($branch)} {
      set high($branch) $insertion
      set branch_latest($branch) $sink
    }
    if {$branch eq "free"} {
      lappend free_sinks($domain) $sink
    }
  }
  # Free branch: where its sinks lie, and its cells that only delay (one load a few microns away)
  if {[info exists free_sinks($domain)]} {
    set xs {}
    set ys {}
    set cells {}
    foreach sink $free_sinks($domain) {
      lassign [pin_location $sink] x y
      lappend xs $x
      lappend ys $y
      set below 0
      foreach step [lrange [stages $sink $clock] 1 end] {
        set driver [lindex $step 1]
        if {$below} {
          dict set cells [get_full_name $driver] [list $driver [get_nets -of_objects $driver]]
        }
        if {[get_full_name $driver] in $roots} {
          set below 1
        }
      }
    }
    set padding 0
    set padding_delay 0.0
    dict for {name objects} $cells {
      lassign $objects pin net
      set loads [get_pins -of_objects $net -filter "direction==input"]
      if {[llength $loads] != 1} {
        continue
      }
      set length [load_length $pin $loads]
      if {$length eq "-"} {
        set length [distance [pin_location [get_full_name $pin]] [pin_location [get_full_name $loads]]]
      }
      if {$length < 30.0} {
        incr padding
        set input ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
          if {[llength [get_property $candidate clocks]]} { set input $candidate }
        }
        set padding_delay [expr {$padding_delay + [late_arrival $pin] - [late_arrival $input]}]
      }
    }
    puts [format "  free sinks lie in x %.0f - %.0f, y %.0f - %.0f um; %d tree cells, %d of them padding (one load within 30 um, %.3f ns in all)" \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
      [dict size $cells] $padding $padding_delay]
  }
  foreach branch {gated free} {
    if {$count($branch)} {
      puts [format "  %-6s branch %5d sinks, insertion %.3f - %.3f ns" $branch $count($branch) $low($branch) $high($branch)]
    }
  }
  show_path "latest" $latest $clock
  show_path "earliest" $earliest $clock
  show_path "farthest" $farthest $clock
  foreach branch {gated free} {
    if {$count($branch) && $branch_latest($branch) ne $latest} {
      show_path "latest of the $branch branch" $branch_latest($branch) $clock
    }
  }
  array unset branch_latest
}
