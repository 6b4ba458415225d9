set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc unparsed {path line} {
  global unparsed_lines
  incr unparsed_lines
  if {$unparsed_lines <= 10} {
    puts "FAIL $path: line not understood: '$line'"
  }
}
set unparsed_lines 0
proc lines_of {path} {
  if {![file readable $path]} {
    puts "FAIL $path cannot be read"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  split [string trimright $text \n] \n
}

if {[llength $argv] != 4} {
  puts "FAIL usage: power_ratio.tcl FULL_PREFIX IDLE_PREFIX LIMIT COVERAGE"
  exit 1
}
lassign $argv full_prefix idle_prefix limit coverage_limit
set number {-?[0-9]+\.[0-9]+e[-+][0-9]+}
set percent {-?[0-9]+\.[0-9]+}

# ANNOTATION
proc annotation {prefix} {
  set counts [dict create]
  foreach line [lines_of $prefix.annotation] {
    if {[regexp {^(vcd|saif|input|unannotated) +([0-9]+)$} $line -> origin count]} {
      dict set counts $origin $count
    } else {
      unparsed $prefix.annotation $line
    }
  }
  set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
  set total 0
  dict for {origin count} $counts {
    incr total $count
  }
  list $annotated $total
}

# DESIGN POWER
# Standard-cell power is the sum of every group but Macro, and must agree with the Total row.
proc design_power {prefix} {
  global number percent
  set groups [dict create]
  foreach line [lines_of $prefix.power] {
    if {[regexp {^Group +Internal +Switching +Leakage +Total$} $line]} continue
    if {[regexp {^ +Power +Power +Power +Power \(Watts\)$} $line]} continue
    if {[regexp {^-+$} $line]} continue
    if {[regexp "^ +$percent% +$percent% +$percent%\$" $line]} continue
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total) +($number) +($number) +($number) +($number) +$percent%\$" \
           $line -> group internal switching leakage total]} {
      if {[dict exists $groups $group]} {
        fail "$prefix.power: group $group twice"
      }
      dict set groups $group [list $internal $switching $leakage $total]
      continue
    }
    unparsed $prefix.power $line
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      fail "$prefix.power: no $group row"
      dict set groups $group {0 0 0 0}
    }
  }
  set cells [list 0.0 0.0 0.0 0.0]
  foreach group {Sequential Combinational Clock Pad} {
    set cells [lmap sum $cells part [dict get $groups $group] {expr {$sum + $part}}]
  }
  set all [lindex [dict get $groups Total] 3]
  set rows [expr {[lindex $cells 3] + [lindex [dict get $groups Macro] 3]}]
  if {abs($rows - $all) > 1e-3 * $all + 1e-9} {
    fail "$prefix.power: groups add to $rows W, Total gives $all W"
  }
  return $cells
}

# INSTANCE POWER
# A unit is the first part of an instance path. Cells that the layout flow added at the top
# level are split into the clock tree and the rest.
proc unit_power {prefix} {
  global number
  set units [dict create]
  foreach line [lines_of $prefix.instances] {
    if {[regexp {^ +Internal +Switching +Leakage +Total$} $line]} continue
    if {[regexp {^ +Power +Power +Power +Power \(Watts\)$} $line]} continue
    if {[regexp {^-+$} $line]} continue
    if {[regexp "^ +($number) +($number) +($number) +($number) (\\S+)\$" $line -> internal switching leakage total name]} {
      if {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
      } elseif {[regexp {^clk(buf|load)} $name]} {
        set unit "clock tree"
      } else {
        set unit "top level"
      }
      if {![dict exists $units $unit]} {
        dict set units $unit 0.0
      }
      dict set units $unit [expr {[dict get $units $unit] + $total}]
      continue
    }
    unparsed $prefix.instances $line
  }
  return $units
}

# CHECKS
foreach run {full idle} prefix [list $full_prefix $idle_prefix] {
  lassign [annotation $prefix] annotated pins
  set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
  puts [format "%-4s activity annotated on %d of %d pins (%.1f%%)" $run $annotated $pins [expr {100.0 * $share}]]
  if {$share < $coverage_limit} {
    fail "$run: annotation below [expr {100.0 * $coverage_limit}]% of the pins"
  }
  foreach line [lines_of $prefix.parasitics] {
    puts "$run parasitics: $line"
  }
  set power($run) [design_power $prefix]
  set units($run) [unit_power $prefix]
  set summed 0.0
  dict for {unit watts} $units($run) {
    set summed [expr {$summed + $watts}]
  }
  set cells [lindex $power($run) 3]
  if {abs($summed - $cells) > 1e-2 * $cells + 1e-9} {
    fail "$run: instances add to $summed W, the groups give $cells W"
  }
}

if {$unparsed_lines > 0} {
  fail "$unparsed_lines report lines not understood"
}

# RESULT
puts ""
puts [format "%-4s %12s %12s %12s %12s" run internal switching leakage total]
foreach run {full idle} {
  puts [format "%-4s %9.4f mW %9.4f mW %9.4f mW %9.4f mW" $run {*}[lmap watts $power($run) {expr {1e3 * $watts}}]]
}
puts ""
puts "idle power by unit"
set idle_total [lindex $power(idle) 3]
foreach {unit watts} [lsort -stride 2 -index 1 -real -decreasing $units(idle)] {
  set full_watts [expr {[dict exists $units(full) $unit] ? [dict get $units(full) $unit] : 0.0}]
  puts [format "  %-16s %9.4f mW %5.1f%% of idle   full load %9.4f mW" $unit [expr {1e3 * $watts}] \
          [expr {100.0 * $watts / $idle_total}] [expr {1e3 * $full_watts}]]
}

set full_total [lindex $power(full) 3]
if {$full_total <= 0.0} {
  fail "full-load power is $full_total W"
  set ratio 1.0
} else {
  set ratio [expr {$idle_total / $full_total}]
}
puts ""
puts [format "idle %.4f mW / full load %.4f mW = %.2f%%, limit %.1f%%" [expr {1e3 * $idle_total}] \
        [expr {1e3 * $full_total}] [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
if {$ratio > $limit} {
  fail "idle power is above [expr {100.0 * $limit}]% of full load"
}
if {$failures > 0} {
  puts "$failures failures"
  puts "POWER RATIO FAIL"
  exit 1
}
puts "POWER RATIO PASS"
