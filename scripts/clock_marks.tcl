proc fail {message} {
  puts "clock marks: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

foreach name {MARKS_LEFS MARKS_LIBS MARKS_DEF} {
  foreach file [setting $name] {
    if {![file isfile $file]} {
      fail "no file $file"
    }
  }
}
set cells_file [setting MARKS_CELLS]
set nets_file [setting MARKS_NETS]

foreach lef [setting MARKS_LEFS] {
  read_lef $lef
}
foreach lib [setting MARKS_LIBS] {
  read_liberty $lib
}
read_def [setting MARKS_DEF]
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_common.tcl]

# WALK HELPERS
proc net_name {net} {
  [sta::sta_to_db_net $net] getName
}

proc add_net {net class} {
  global net_class
  set name [net_name $net]
  if {[dict exists $net_class $name] && [dict get $net_class $name] ne $class} {
    fail "$name is both [dict get $net_class $name] and $class"
  }
  dict set net_class $name $class
}

proc is_repeater {cell} {
  set master [get_lib_cells -of_objects $cell]
  expr {[get_property $master is_buffer] || [get_property $master is_inverter]}
}

proc is_gate {cell} {
  string match *lclkp* [get_full_name [get_lib_cells -of_objects $cell]]
}

proc driven_net {cell} {
  set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
  if {[llength $output] != 1} {
    fail "[get_full_name $cell] has [llength $output] outputs"
  }
  get_nets -quiet -of_objects $output
}

proc input_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction==input"
}

proc cell_name {cell} {
  [sta::sta_to_db_inst $cell] getName
}

set net_class [dict create]
set marks {}

# ROOT
set mux [get_cells -quiet u_rx_clock_mux.u_cell]
if {![llength $mux]} {
  fail "no rx_clk mux u_rx_clock_mux.u_cell"
}
lappend marks [cell_name $mux]
set port [$block findBTerm rx_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no net on the rx_clk pin"
}
set pin_net [$port getNet]
set mux_input [[sta::sta_to_db_inst $mux] findITerm A0]
if {[$mux_input getNet] ne $pin_net} {
  fail "the rx_clk pin's net [$pin_net getName] does not reach u_rx_clock_mux.u_cell/A0"
}
dict set net_class [$pin_net getName] root
set root_net [get_nets -quiet -of_objects [get_pins u_rx_clock_mux.u_cell/X]]
if {![llength $root_net]} {
  fail "no net on u_rx_clock_mux.u_cell/X"
}
add_net $root_net root
set root_loads [lmap pin [input_loads $root_net] { get_full_name $pin }]

# Both domains start below the mux, at a root gate for the gated tree and a head for the ungated branch
foreach domain {u_cor_clock u_est_clock} {
  if {[catch {domain_roots $domain} roots]} {
    fail $roots
  }
  if {[llength $roots] != 2} {
    fail "$domain has no head cell, so the layout is not of release 2.0"
  }
  lassign $roots gate_output head_output
  foreach pin [list $domain.u_gate.u_cell/CLK $domain.u_head.u_cell/A] {
    if {[lsearch -exact $root_loads $pin] < 0} {
      fail "$pin is not on the rx_clk mux's net [net_name $root_net]"
    }
    lappend marks [cell_name [get_cells -of_objects [get_pins $pin]]]
  }
  set counts($domain) [dict create trunk 0 ungated 0 delay 0]

  # TRUNK
  # The gate's own net and every net below it through buffers, inverters and delay cells down to
  # the held feed at a region's centre or a local gate: the trunk buffer, the delay cells and the
  # drivers beside the root, and each feed line that the builder buffered on its way out
  set pending [list [get_nets -quiet -of_objects $gate_output]]
  if {![llength [lindex $pending 0]]} {
    fail "no net on [get_full_name $gate_output]"
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    add_net $net trunk
    dict incr counts($domain) trunk
    foreach load [input_loads $net] {
      set cell [get_cells -of_objects $load]
      if {![is_repeater $cell] || [regexp {^u_\w+_region_feed\d+$} [cell_name $cell]]} {
        continue
      }
      set below [driven_net $cell]
      if {[llength $below]} {
        lappend pending $below
      }
    }
  }

  # UNGATED BRANCH
  # Every net from the head to the register clock pins, through the held delay cells, the tree
  # below them and the handshake return gates
  set delays [lmap inst [$block getInsts] {
    expr {[string match ${domain}_free_delay* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  if {![llength $delays]} {
    fail "no held delay cell ${domain}_free_delay*"
  }
  set pending [list [get_nets -quiet -of_objects $head_output]]
  if {![llength [lindex $pending 0]]} {
    fail "no net on [get_full_name $head_output]"
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    add_net $net ungated
    dict incr counts($domain) ungated
    foreach load [input_loads $net] {
      if {[get_property $load is_register_clock]} {
        continue
      }
      set cell [get_cells -of_objects $load]
      if {![llength [get_pins -quiet -of_objects $cell -filter "direction==output"]]} {
        continue
      }
      if {![is_repeater $cell] && ![is_gate $cell]} {
        fail "the ungated branch of $domain reaches [get_full_name $load], not a clock pin or clock cell"
      }
      set name [cell_name $cell]
      set index [lsearch -exact $delays $name]
      if {$index >= 0} {
        lappend marks $name
        set delays [lreplace $delays $index $index]
        dict incr counts($domain) delay
      }
      set below [driven_net $cell]
      if {[llength $below]} {
        lappend pending $below
      }
    }
  }
  if {[llength $delays]} {
    fail "held delay cells [join $delays {, }] are not on the ungated branch of $domain"
  }
}

# FILES
set out [open $cells_file w]
foreach name $marks {
  puts $out $name
}
close $out
set out [open $nets_file w]
dict for {name class} $net_class {
  puts $out "$name $class"
}
close $out

set totals [dict create root 0 trunk 0 ungated 0]
dict for {name class} $net_class {
  dict incr totals $class
}
foreach domain {u_cor_clock u_est_clock} {
  puts "clock marks: $domain trunk [dict get $counts($domain) trunk] nets, ungated branch [dict get $counts($domain) ungated] nets, held delay cells [dict get $counts($domain) delay]"
}
puts "clock marks: [llength $marks] cells in $cells_file"
puts "clock marks: root [dict get $totals root], trunk [dict get $totals trunk], ungated [dict get $totals ungated] nets in $nets_file"
