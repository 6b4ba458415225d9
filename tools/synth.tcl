proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set top [setting DESIGN_NAME]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS]

# LIBRARIES
# The slow corner comes first, since the first library sets the time unit.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# DESIGN RULES
# Registers pair by name and polarity with the RTL for the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit modules are kept only to carry their names into the flat netlist; logic still crosses them.
set_keep_hierarchy -all -across
set_flatten_separator .
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# SOURCES
set sources {}
set includes {}
set list_dir [file dirname [setting SYNTH_FILE_LIST]]
set handle [open [setting SYNTH_FILE_LIST]]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
    lappend includes -include [expr {[file isdirectory $dir] ? $dir : [file join $list_dir $dir]}]
  } else {
    lappend sources [expr {[file exists $line] ? $line : [file join $list_dir $line]}]
  }
}
close $handle
read_rtl -top $top {*}$includes {*}$sources
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Clock muxes and root gates are instantiated cells and must reach the layout as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_4"]

# BUILD
# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort medium -stages [setting SYNTH_STAGES]
write_netlist -flat -paths $netlist.tmp

# REPORTS
report_results > $reports/results.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_design_area > $reports/area.rpt
report_cell_usage -flat > $reports/cells.rpt
file rename -force $netlist.tmp $netlist
