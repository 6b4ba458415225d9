proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return [string trim $::env($name)]
}
proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL $path cannot be read"
    exit 1
  }
  return $path
}

# DESIGN AND VIEWS
foreach lef [need POWER_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need POWER_LIBERTY] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [need POWER_NETLIST]]
link_design [need POWER_TOP]

# The constraints set propagated clocks only once the clock tree is built.
set ::clock_tree_built 1
read_sdc [need_file [need POWER_SDC]]
read_spef [need_file [need POWER_SPEF]]

# ACTIVITY
read_saif -scope [need POWER_SCOPE] [need_file [need POWER_ACTIVITY]]

# REPORTS
set prefix [need POWER_OUTPUT]
report_activity_annotation > $prefix.annotation
report_parasitic_annotation > $prefix.parasitics

# Standard cells alone, since the SRAM macros are not part of the figure
set cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    lappend cells $cell
  }
}
report_power -instances $cells -digits 6 > $prefix.instances

# Written last, as the make target
report_power -digits 6 > $prefix.power
