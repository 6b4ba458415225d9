# TIMING OF THE SINKS THAT THE CLOCK BRANCH MOVED
# On the routed layout before fill, extracted at one corner in one mode: hold of the paths that
# the moved sinks launch (at ff, shift mode giving the scan successors), setup of the paths that
# they capture and of the total gate's enable (at ss). The common clock path of a moved sink and
# the rest of the domain is shorter than before, and the pessimism removal of each path counts it.
proc fail {message} {
  puts "moved timing: FAIL: $message"
  exit 1
}

foreach name {MOVED_LEFS MOVED_LIBS MOVED_DEF MOVED_SDC MOVED_PARASITICS MOVED_BRANCH MOVED_ROWS MOVED_MODE MOVED_CHECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach lef $::env(MOVED_LEFS) { read_lef $lef }
foreach lib $::env(MOVED_LIBS) { read_liberty $lib }
read_def $::env(MOVED_DEF)
set ::clock_tree_built 1
read_sdc $::env(MOVED_SDC)
define_process_corner -ext_model_index 0 corner
extract_parasitics -ext_model_file $::env(MOVED_PARASITICS)
# The extraction reaches the timer only through a SPEF.
set spef [file rootname $::env(MOVED_ROWS)].spef
write_spef $spef
read_spef $spef

# Branch file: the branch's first cell, whose sinks are the same before and after the change, and
# the old parent's driver, whose other sinks lost the branch's load
set branch_cell ""
set old_parent ""
set gate ""
set branch [open $::env(MOVED_BRANCH)]
foreach line [split [read $branch] \n] {
  lassign [split $line \t] key value
  switch -- $key {
    branch_cell { set branch_cell $value }
    old_parent { set old_parent $value }
    gate { set gate $value }
  }
}
close $branch
if {$branch_cell eq "" || $old_parent eq "" || $gate eq ""} { fail "the branch file names no branch cell, old parent or gate" }

# Register clock pins below a driver pin, through buffers, inverters and clock gates
proc sinks_below {driver} {
  set found {}
  set pending [list $driver]
  while {[llength $pending]} {
    set pin [get_pins [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      if {[get_property $load is_register_clock]} {
        lappend found $load
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        lappend pending [get_full_name $output]
      }
    }
  }
  return $found
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return [list none - -] }
  set path [lindex $paths 0]
  list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set branch_pins [sinks_below $branch_cell]
set old_pins {}
foreach pin [sinks_below $old_parent] {
  if {[lsearch -exact $branch_pins $pin] < 0} { lappend old_pins $pin }
}
set rows [open $::env(MOVED_ROWS) w]
set mode $::env(MOVED_MODE)
foreach {group clock_pins} [list branch $branch_pins old_parent $old_pins] {
  if {![llength $clock_pins]} { fail "no sinks in the group $group" }
  set registers [get_cells -of_objects $clock_pins]
  if {$::env(MOVED_CHECK) eq "hold"} {
    lassign [worst -from $registers -path_delay min] slack start end
    puts $rows [format "%-5s %-5s %-10s %-26s %4d %8s  %s -> %s" $mode hold $group launched [llength $clock_pins] $slack $start $end]
  } else {
    lassign [worst -to $registers -path_delay max] slack start end
    puts $rows [format "%-5s %-5s %-10s %-26s %4d %8s  %s -> %s" $mode setup $group captured [llength $clock_pins] $slack $start $end]
    lassign [worst -from $registers -path_delay max] slack start end
    puts $rows [format "%-5s %-5s %-10s %-26s %4d %8s  %s -> %s" $mode setup $group launched [llength $clock_pins] $slack $start $end]
  }
}
if {$::env(MOVED_CHECK) eq "setup"} {
  set enable [get_pins [string map {/CLK /GATE} $gate]]
  lassign [worst -to $enable -path_delay max] slack start end
  puts $rows [format "%-5s %-5s %-10s %-26s %4d %8s  %s -> %s" $mode setup gate enable 1 $slack $start $end]
}
close $rows
