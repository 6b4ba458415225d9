estimate_parasitics -global_routing
global_route -start_incremental

# CLOCK REGIONS
# The regions' balance is set again on the global routes, which read about 0.1 ns closer to the
# routed layout than the placement estimates after the tree.
source [file join [file dirname [info script]] clock_regions.tcl]
regions_balance {estimate_parasitics -global_routing}

# NETS UNDER CASE ANALYSIS
# The nets of test_mode and scan_en reach every root gate and scan flop across the die. Their
# slew at ss came out up to 1.3 ns on routed wires after the repair on placed estimates, so they
# are repaired again on the global routes.
if {[info exists ::env(CASE_PORTS_TCL)] && $::env(CASE_PORTS_TCL) ne ""} {
  source $::env(CASE_PORTS_TCL)
}
source [file join [file dirname [info script]] test_nets.tcl]

# DRIVERS OF THE TEST NETS
# Behind the first buffer or inverter, the scan_en and test_mode nets are constant in this mode
# and no repair touches them, yet one clkinv_4 drove 1.7 mm of scan_en up to the correction band
# (1.09 ns of slew at ss). Every buffer and inverter in their fanout takes its largest size and
# is held there, since timing repair sizes down and removes cells that no path needs, which once
# left a buf_16 driving 2.6 mm to the rx_clk root muxes (1.43 ns).
proc strongest {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    return $master
  }
  set best $master
  foreach candidate [get_lib_cells -quiet */${family}*] {
    set name [get_name $candidate]
    if {[regexp "^${family}(\\d+)\$" $name -> other] && $other > $size} {
      set size $other
      set best $name
    }
  }
  return $best
}

set test_nets [get_nets -quiet {scan_en test_mode}]
if {[llength $test_nets] != 2} {
  error "test nets: no net of scan_en or test_mode"
}
set pending [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects \
  $test_nets -filter "direction==input"]] -filter "direction==output"]]
set resized 0
set test_cone {}
set test_drivers {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend test_cone $net
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  set cell [get_lib_cells -of_objects $driver]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    continue
  }
  set best [strongest [get_name $cell]]
  if {$best ne [get_name $cell]} {
    replace_cell $driver $best
    incr resized
  }
  lappend test_drivers $driver
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set load_cell [get_cells -of_objects $load]
    set master [get_lib_cells -of_objects $load_cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      lappend pending {*}[get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]]
    }
  }
}
puts "test nets: $resized drivers at their largest size"

# Even a buf_16 gave 1.3 ns of slew over the 2.5 mm from the south-east to the rx_clk root muxes'
# selects, so loads over 900 um from a test net's driver get a chain of buf_16 repeaters, one
# every 900 um along the way, the last at their centroid.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set repeaters 0
foreach net $test_cone {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    continue
  }
  lassign [pin_location $driver] x0 y0
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_location $load] x y
    if {(abs($x - $x0) + abs($y - $y0)) / $dbu > 900.0} {
      lappend far $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    continue
  }
  set x1 [expr {$sum_x / [llength $far]}]
  set y1 [expr {$sum_y / [llength $far]}]
  set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $dbu / 900.0))}]
  set loads $far
  for {set step $steps} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / $steps}]
    set location [list [expr {($x0 + $share * ($x1 - $x0)) / $dbu}] [expr {($y0 + $share * ($y1 - $y0)) / $dbu}]]
    set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads -location $location \
      -buffer_name test_repeater -net_name test_net]
    set repeater [get_cells [$repeater getName]]
    lappend test_drivers $repeater
    set loads [get_pins -of_objects $repeater -filter "direction==input"]
    incr repeaters
  }
}
puts "test nets: $repeaters repeaters on long wires"
set_dont_touch $test_drivers

# PORT BUFFERS
# Setup repair after the clock tree takes out buffers on paths with slack, and on the first
# layouts of the bus front's handshake it took out the input buffers of up to 13 ports, which
# sign-off wants at every port. Holding them through that repair kept them at drive 1 and broke
# slew and setup on rx_tdata and rx_tvalid, so an input that meets logic here (a gate or an
# inverter, not a buffer, delay cell or diode) gets a buf_4 beside its pin, and keeps it. The clock
# pins keep their own roots.
set block [ord::get_db_block]
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net isDoNotTouch]} {
    continue
  }
  if {[$bterm getName] in {rx_clk tx_clk hclk scan_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|diode)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [string map {\[ \\[ \] \\]} [$net getName]]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffered]
  $buffer setDoNotTouch 1
  incr rebuffered
}
puts "port buffers: $rebuffered ports given a buffer again"

# The buffers of the repairs above cost up to 1.2 ns of setup, so timing is repaired behind them.
source [file join [file dirname [info script]] hold_pads.tcl]
set before [hold_snapshot]
repair_timing_helper {*}[hold_repair_args]
hold_record grt func $before
set ::hold_stage grt
source [file join [file dirname [info script]] shift_hold.tcl]
detailed_placement
global_route -end_incremental

# ANTENNAS
# Nets into the SRAMs get their gate area from the run-time LEF only. They are repaired here with
# a margin on the ratio, since each repair after detailed routing costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# LONG WIRES AFTER THE REPAIRS
# The repairs above add and move cells after the last slew repair, the antenna repair among them.
# On one layout a buffer south of the receive SRAM drove data pins on its north edge round the
# macro (1.45 mm, 0.82 ns at ss), so slew is repaired once more on the final global routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper

# SCAN_EN FANOUT
# The plan bounds every net of the scan_en tree to 32 loads. The slew repairs above split long
# scan_en nets by their own measure, and on release 2.0's layout one of their buffers came out
# with 35 loads on the routed layout (run r17). A net over the bound has its loads halved by
# place (k-means of two, the clock regions' own) until each part is within it, and each part gets a held buf_16 at its
# centre; the driver then drives those buffers.
proc test_fanout_halves {pins} {
  if {[llength $pins] <= 32} { return [list $pins] }
  lassign [regions [lmap pin $pins { pin_location $pin }] 2] assign centres
  set parts [list {} {}]
  foreach pin $pins which $assign { lset parts $which [concat [lindex $parts $which] [list $pin]] }
  if {![llength [lindex $parts 0]] || ![llength [lindex $parts 1]]} {
    set half [expr {[llength $pins] / 2}]
    set parts [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]]
  }
  concat [test_fanout_halves [lindex $parts 0]] [test_fanout_halves [lindex $parts 1]]
}
set pending [list [get_nets -of_objects [get_ports scan_en]]]
set bounded 0
set fanout_buffers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] > 32} {
    foreach part [test_fanout_halves $loads] {
      set sx 0.0
      set sy 0.0
      foreach pin $part { lassign [pin_location $pin] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
      set location [list [expr {$sx / [llength $part] / $dbu}] [expr {$sy / [llength $part] / $dbu}]]
      set held [lmap cell [get_cells -of_objects $part] { expr {[[sta::sta_to_db_inst $cell] isDoNotTouch] ? $cell : [continue]} }]
      if {[llength $held]} { unset_dont_touch $held }
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $part -location $location \
        -buffer_name test_fanout -net_name test_fanout]
      if {[llength $held]} { set_dont_touch $held }
      lappend fanout_buffers [get_cells [$buffer getName]]
    }
    incr bounded
    set loads [get_pins -of_objects $net -filter "direction==input"]
  }
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {[regexp {__((clk)?(buf|inv|bufinv|bufbuf)|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} [get_name [get_lib_cells -of_objects $cell]]]} {
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    }
  }
}
if {[llength $fanout_buffers]} { set_dont_touch $fanout_buffers }
puts "scan_en fanout: $bounded nets over 32 loads, [llength $fanout_buffers] buffers added"
detailed_placement
global_route -end_incremental
