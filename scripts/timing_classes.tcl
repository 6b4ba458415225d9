proc fail {message} {
  puts "timing classes: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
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
set lefs [existing [setting CLASS_LEFS]]
set libs [existing [setting CLASS_LIBS]]
set def [existing [setting CLASS_DEF]]
set sdc [existing [setting CLASS_SDC]]
set parasitics [existing [setting CLASS_PARASITICS]]
set mode [setting CLASS_MODE]
set corner [setting CLASS_CORNER]
set check [setting CLASS_CHECK]
set rows_file [setting CLASS_ROWS]
set paths_file [setting CLASS_PATHS]
if {$check ni {setup hold}} {
  fail "CLASS_CHECK is $check, not setup or hold"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $sdc

# A SPEF is read as it stands. With a rules file the layout is extracted here, with the kit's
# maximum rules at ss and its minimum rules at ff as sign-off does.
if {[file extension $parasitics] eq ".spef"} {
  read_spef $parasitics
} else {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $parasitics
  set spef [file rootname $rows_file].spef
  write_spef $spef
  read_spef $spef
}

# DOMAINS
# Each domain's registers, macro clock pins and clock gates are found by walking its tree from
# its roots, through the root gate and the unit gates below it. Correction and estimator share
# rx_clk and are told apart here by their roots, which lie below the shared mux.
source [file join [file dirname [info script]] clock_common.tcl]

proc walk {driver domain} {
  global sink_domain gate_domain
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {$net eq ""} {
    fail "no net at $driver"
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $load is_register_clock]} {
      set sink_domain([get_full_name $load]) $domain
      continue
    }
    set cell [get_cells -of_objects $load]
    if {[string match *lclkp_* [get_property $cell ref_name]]} {
      set gate_domain([get_full_name $cell]) $domain
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      walk [get_full_name $output] $domain
    }
  }
}

set domains {reference u_ref_clock correction u_cor_clock estimator u_est_clock control u_ctl_clock}
foreach {domain root} $domains {
  if {[catch {domain_roots $root} roots]} {
    fail $roots
  }
  # A walk that starts at a root gate's output never meets that gate, so its enable is taken here.
  foreach start $roots {
    set cell [get_cells -of_objects $start]
    if {[string match *lclkp_* [get_property $cell ref_name]]} {
      set gate_domain([get_full_name $cell]) $domain
    }
    walk [get_full_name $start] $domain
  }
}

set async_pins [all_registers -async_pins]
foreach pin $async_pins {
  set is_async([get_full_name $pin]) 1
}

foreach {domain root} $domains {
  set flop_clocks($domain) {}
  set flop_data($domain) {}
  set gate_enables($domain) {}
}
set macro_clocks [dict create]
set unassigned 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![info exists sink_domain($name)]} {
    incr unassigned
    continue
  }
  set domain $sink_domain($name)
  set cell [get_cells -of_objects $pin]
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    dict lappend macro_clocks [get_full_name $cell] $pin
    continue
  }
  lappend flop_clocks($domain) $pin
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    set input_name [get_full_name $input]
    if {![get_property $input is_register_clock] && ![info exists is_async($input_name)]} {
      lappend flop_data($domain) $input
    }
  }
}
if {$unassigned} {
  fail "$unassigned register clock pins hang on no domain tree"
}
foreach {cell domain} [array get gate_domain] {
  lappend gate_enables($domain) [get_pins $cell/GATE]
}
if {[dict size $macro_clocks] != 8} {
  fail "[dict size $macro_clocks] SRAM macros found on the clock trees, not 8"
}

# CLASSES
# Each class is a name, the checks it applies to, and the -from and -to of its paths. The port
# lists name the interfaces of the specification, and scan ports exist in shift only.
set classes {}
proc class {name checks args} {
  global classes
  lappend classes [list $name $checks $args]
}
proc ports {patterns} {
  set found [get_ports -quiet $patterns]
  if {$found eq ""} {
    fail "no port matches $patterns"
  }
  return $found
}

# Paths from ports and macros end at a timing check. A path that case analysis cuts short at a
# mux input is no endpoint of the layout.
set checked [concat $async_pins [get_ports -quiet * -filter "direction==output"]]
foreach {domain root} $domains {
  lappend checked {*}$flop_data($domain) {*}$gate_enables($domain)
}
foreach macro [dict keys $macro_clocks] {
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} {
      lappend checked $pin
    }
  }
}

foreach {domain root} $domains {
  class "register $domain" {setup hold} -from $flop_clocks($domain) -to $flop_data($domain)
}
class "register correction to estimator" {setup hold} -from $flop_clocks(correction) -to $flop_data(estimator)
class "register estimator to correction" {setup hold} -from $flop_clocks(estimator) -to $flop_data(correction)

# In shift every domain runs on scan_clk, so the chains and the crossings between domains are
# paths of one clock.
if {$mode eq "shift"} {
  foreach {domain root} $domains {
    set others {}
    foreach {other unused} $domains {
      if {$other ne $domain} {
        lappend others {*}$flop_data($other)
      }
    }
    class "register $domain to other domains" {setup hold} -from $flop_clocks($domain) -to $others
  }
}

foreach {domain root} $domains {
  class "gate enable $domain" {setup hold} -to $gate_enables($domain)
}

foreach macro [lsort [dict keys $macro_clocks]] {
  set unit [lindex [split $macro .] 0]
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction==input"]
  set inputs [lmap pin $inputs { expr {[get_property $pin is_register_clock] ? [continue] : $pin} }]
  class "sram read $unit" {setup hold} -from [dict get $macro_clocks $macro] -to $checked
  class "sram write $unit" {setup hold} -to $inputs
}

set stop_pins [ports {ref_stop cor_stop est_stop ctl_stop}]
# hresetn is an AHB input in the functional mode, released synchronously to hclk, and an
# asynchronous reset pin in shift.
set reset_pins [ports {ref_rst_n cor_rst_n est_rst_n ctl_rst_n}]
set ahb_pins [ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
if {$mode eq "func"} {
  lappend ahb_pins {*}[ports hresetn]
} else {
  lappend reset_pins {*}[ports hresetn]
}
class "input rx stream" {setup hold} -from [ports {rx_tdata[*] rx_tvalid}] -to $checked
class "input corrected ready" {setup hold} -from [ports cor_tready] -to $checked
foreach carrier {0 1 2 3} {
  class "input carrier $carrier" {setup hold} -from [ports "car${carrier}_tdata\[*\] car${carrier}_tvalid"] -to $checked
}
class "input ahb" {setup hold} -from $ahb_pins -to $checked
class "input stops" {setup} -from $stop_pins -to $checked
class "input resets" {setup} -from $reset_pins -to $checked
class "output corrected stream" {setup hold} -to [ports {cor_tdata[*] cor_tvalid}]
class "output rx ready" {setup hold} -to [ports rx_tready]
class "output ahb" {setup hold} -to [ports {hrdata[*] hreadyout hresp}]
if {$mode eq "shift"} {
  class "input scan" {setup hold} -from [ports {scan_in[*]}] -to $checked
  class "output scan" {setup hold} -to [ports {scan_out[*]}]
}

if {$mode eq "func"} {
  foreach {launch capture} {tx_clk rx_clk rx_clk tx_clk hclk rx_clk rx_clk hclk} {
    class "crossing $launch to $capture" {setup} -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Each reset tree starts at its pin and, in the functional mode, at its synchronizer. The bus
# front takes hresetn straight from its pin.
foreach {tree pin} {ref ref_rst_n cor cor_rst_n est est_rst_n ctl ctl_rst_n bus hresetn} {
  set synchronizer {}
  if {$tree ne "bus"} {
    set synchronizer [get_pins -quiet u_${tree}_reset.stage*/CLK]
    if {[llength $synchronizer] != 2} {
      fail "no two-stage synchronizer under u_${tree}_reset"
    }
  }
  set sources [concat [get_ports $pin] $synchronizer]
  set removal [expr {$mode eq "func" ? {setup hold} : {setup}}]
  class "reset tree $tree" $removal -from $sources -to $async_pins
}

# Classes left out here have no path by a written exception of the mode's constraints.
set untimed {}
if {$check eq "hold"} {
  lappend untimed "input stops, input resets: no hold check on asynchronous pins (set_false_path -hold)"
  if {$mode eq "func"} {
    lappend untimed "crossings: no hold check between asynchronous clocks (set_false_path -hold)"
  } else {
    lappend untimed "reset trees: no removal check in shift, where the tester releases the resets away from every edge"
  }
}
if {$mode eq "shift"} {
  lappend untimed "crossings: one clock (scan_clk) in shift"
}

# WORST PATH OF EACH CLASS
proc short {pin} {
  set name [get_full_name $pin]
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  return $name
}

sta::set_report_path_format full_clock_expanded
set rows {}
set failed 0
set paths [open $paths_file w]
foreach entry $classes {
  lassign $entry name checks options
  if {$check ni $checks} {
    continue
  }
  set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    lappend rows [list FAIL $name $mode $corner $check none - - -]
    set failed 1
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set role [$end check_role]
  if {[$end is_path_delay]} {
    set role [expr {$delay eq "max" ? "max_delay" : "min_delay"}]
  }
  set start [get_property $end startpoint]
  set start_name [short $start]
  set end_name [short [get_property $end endpoint]]
  set same_clock [expr {[$end is_check] && ![$end is_path_delay] && ![$start is_top_level_port]
    && [get_property $end startpoint_clock] eq [get_property $end endpoint_clock]}]
  set capture [expr {[$end target_clk_delay] * 1e9}]
  puts $paths "CLASS $name"
  utl::redirectStringBegin
  sta::report_path_end $end
  puts $paths [utl::redirectStringEnd]

  # Skew is the capture clock's arrival less the launch clock's, before the reconvergence credit,
  # where a register or macro launches on the capture clock. A macro launches from the clock pin of
  # its read port. The pin's arrival starts a new search, after which the path end is stale.
  set skew -
  if {$same_clock} {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter is_register_clock]
    if {[llength $clock_pins] > 1 && [regexp {(\d+)\[} [get_full_name $start] -> port]} {
      set clock_pins [lmap pin $clock_pins { expr {[string match *clk$port [get_full_name $pin]] ? $pin : [continue]} }]
    }
    set launch [get_property [lindex $clock_pins 0] arrival_${delay}_rise]
    set skew [format %.3f [expr {$capture - $launch}]]
  }

  set verdict pass
  if {$slack < 0} {
    set verdict FAIL
    set failed 1
  }
  lappend rows [list $verdict $name $mode $corner [string map {" " _} $role] [format %.3f $slack] $skew \
    $start_name $end_name]
}
close $paths

# REPORT
set out [open $rows_file w]
foreach row $rows {
  lassign $row verdict name row_mode row_corner role slack skew start end
  puts $out [format "%-5s %-37s %-5s %-13s %-14s %8s %7s  %s -> %s" $verdict $name $row_mode $row_corner $role \
    $slack $skew $start $end]
}
foreach reason $untimed {
  puts $out "note  $mode $corner $check: $reason"
}
close $out
exit $failed
