# DRIVERS OF THE TEST NETS
# Behind the first buffer or inverter, the scan_en and test_mode nets are constant in this mode
# and no repair touches them, yet one clkinv_4 drove 1.7 mm of scan_en up to the correction band
# (1.09 ns of slew at ss). Every buffer and inverter in their fanout takes its largest size.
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
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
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
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set load_cell [get_cells -of_objects $load]
    set master [get_lib_cells -of_objects $load_cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      lappend pending {*}[get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]]
    }
  }
}
puts "test nets: $resized drivers at their largest size"

# NETS UNDER CASE ANALYSIS
# The nets of test_mode and scan_en reach every root gate and scan flop across the die. Their
# slew at ss came out up to 1.3 ns on routed wires after the repair on placed estimates, so they
# are repaired again on the global routes. The buffers that this adds on other nets cost up to
# 1.2 ns of setup, so timing is repaired once more behind it.
if {[info exists ::env(CASE_PORTS_TCL)] && $::env(CASE_PORTS_TCL) ne ""} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  source $::env(CASE_PORTS_TCL)
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
}

# ANTENNAS
# Nets into the SRAMs get their gate area from the run-time LEF only. They are repaired here with
# a margin on the ratio, since each repair after detailed routing costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
