# ANTENNAS AFTER ROUTING
# Bridges first, then diodes alone. The stock repair also adds load gates, and one was placed
# 700 um from its net beside the receive SRAM, whose data pin then took 0.93 ns of slew at ss.
if {[check_antennas]} {
  repair_antennas -jumper_only
  detailed_route {*}$::all_args
}
set passes 0
while {[check_antennas] && $passes < 4} {
  repair_antennas -diode_only
  detailed_route {*}$::all_args
  incr passes
}

# REPAIR ON THE ROUTED WIRES
# The detailed router takes some nets round a macro or through a full channel that their global
# routes crossed straight (1.6 mm built beside the receive SRAM for 0.65 mm planned, 0.97 ns of
# slew at ss), and hold across domains in shift came out up to 0.09 ns short at ff. Limits, setup
# and hold are therefore repaired once more on extracted wires, by the router's own step where the
# flow names one. The saved constraints hold the port delays of the placed design, so the
# functional ones are read again against the built tree first.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source [file join [file dirname [info script]] hold_pads.tcl]
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
}

# UNIT NAMES
# Cells that the flow added for one unit move into that unit's hierarchy, after the last repair.
source [file join [file dirname [info script]] unit_names.tcl]
