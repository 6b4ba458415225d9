# TIMING OF THE SINKS THAT THE ECO MOVED
# Both sides of every listed sink's paths, on one layout at one corner in one mode: the paths that
# it launches and the paths that it captures, its scan predecessor's included in shift mode. The
# common clock path of a moved sink and the rest of its domain changes with the move, and the
# pessimism removal of each path counts it.
proc fail {message} {
  puts "moved timing: FAIL: $message"
  exit 1
}

foreach name {MOVED_LEFS MOVED_LIBS MOVED_DEF MOVED_SDC MOVED_PARASITICS MOVED_SINKS MOVED_BRANCH MOVED_LAYOUT
  MOVED_MODE MOVED_CHECK MOVED_ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set check $::env(MOVED_CHECK)
if {$check ni {setup hold}} { fail "MOVED_CHECK is $check, not setup or hold" }
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach lef $::env(MOVED_LEFS) { read_lef $lef }
foreach lib $::env(MOVED_LIBS) { read_liberty $lib }
read_def $::env(MOVED_DEF)
set ::clock_tree_built 1
read_sdc $::env(MOVED_SDC)

# PARASITICS
# A rules file is extracted here and written to MOVED_SPEF, which the session of the other mode
# reads for the same layout and corner. The extraction reaches the timer only through a SPEF.
set parasitics $::env(MOVED_PARASITICS)
if {[file extension $parasitics] ne ".spef"} {
  if {![info exists ::env(MOVED_SPEF)]} { fail "MOVED_SPEF is not set" }
  define_process_corner -ext_model_index 0 corner
  extract_parasitics -ext_model_file $parasitics
  write_spef $::env(MOVED_SPEF).new
  file rename -force $::env(MOVED_SPEF).new $::env(MOVED_SPEF)
  set parasitics $::env(MOVED_SPEF)
}
if {![file isfile $parasitics]} { fail "no SPEF $parasitics" }
read_spef $parasitics

# MOVED SINKS
# One group per class and direction, from the clock check's list
set groups [dict create]
set sinks [open $::env(MOVED_SINKS)]
foreach line [split [read $sinks] \n] {
  if {$line eq "" || [string match "pin\t*" $line] || [string match "#*" $line]} { continue }
  lassign [split $line \t] pin class release branch eco shift
  if {[string is double -strict $shift]} {
    set direction [expr {$shift > 0 ? "later" : "earlier"}]
  } elseif {$release eq "-"} {
    set direction new
  } else {
    fail "no shift in the line: $line"
  }
  dict lappend groups "$class $direction" $pin
}
close $sinks
if {![dict size $groups]} { fail "no sinks in $::env(MOVED_SINKS)" }

set gate ""
set branch [open $::env(MOVED_BRANCH)]
foreach line [split [read $branch] \n] {
  lassign [split $line \t] key value
  if {$key eq "gate"} { set gate $value }
}
close $branch
if {$gate eq ""} { fail "the branch file names no gate" }

# WORST PATHS
proc short {pin} {
  regsub -all {\$_[A-Z0-9_]+_} [get_full_name $pin] {} name
  return $name
}

# Worst path end of the arguments as slack, check, startpoint and endpoint
proc worst {args} {
  set ends [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list none - - -] }
  set end [lindex $ends 0]
  list [format %.3f [get_property $end slack]] [string map {" " _} [$end check_role]] \
    [short [get_property $end startpoint]] [short [get_property $end endpoint]]
}

set rows [open $::env(MOVED_ROWS).new w]
set prefix [list $::env(MOVED_LAYOUT) $::env(MOVED_MODE) $check]
foreach key [lsort [dict keys $groups]] {
  lassign $key class direction
  set pins [get_pins -quiet [dict get $groups $key]]
  if {![llength $pins]} {
    puts $rows [join [concat $prefix $class $direction launched 0 none - - -] \t]
    puts $rows [join [concat $prefix $class $direction captured 0 none - - -] \t]
    continue
  }
  set cells [get_cells -of_objects $pins]
  puts $rows [join [concat $prefix $class $direction launched [llength $pins] [worst -from $cells]] \t]
  puts $rows [join [concat $prefix $class $direction captured [llength $pins] [worst -to $cells]] \t]
}

# Total gate's enable
set enable [get_pins -quiet [string map {/CLK /GATE} $gate]]
if {![llength $enable]} { fail "no enable pin on $gate" }
puts $rows [join [concat $prefix gate - enable 1 [worst -to $enable]] \t]
close $rows
file rename -force $::env(MOVED_ROWS).new $::env(MOVED_ROWS)
