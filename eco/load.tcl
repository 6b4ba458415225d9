# LIBRARIES OF THE ECO SESSIONS
# Sessions that time the design read both corners, setup at ss and hold at ff.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
if {[info exists ::env(ECO_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(ECO_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
}

# Names of one kind in the netlist step's list of changes (added, removed, extended)
proc eco_changes {kind} {
  set names {}
  set changes [open $::env(ECO_CHANGES)]
  foreach line [split [read $changes] \n] {
    lassign [split $line \t] entry name
    if {$entry eq $kind} { lappend names $name }
  }
  close $changes
  return $names
}
