source [file join [file dirname [info script]] clock_roots.tcl]

# SCAN CHAINS
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
  estimate_parasitics -placement
  source [file join [file dirname [info script]] test_nets.tcl]
}
