set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "pass $text"
}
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

# Messages of the logger go to a string while the command runs
proc captured {command} {
  utl::redirectStringBegin
  set code [catch {uplevel 1 $command} result]
  set text [utl::redirectStringEnd]
  list $code $result $text
}
proc shortened {names} {
  join [concat [lrange $names 0 9] [expr {[llength $names] > 10 ? "..." : ""}]]
}

# DESIGN AND VIEWS
foreach lef [need LEF_FILES] {
  read_lef [need_file $lef]
}
foreach lib [need LIBERTY_FILES] {
  read_liberty [need_file $lib]
}
read_def [need_file [need PLACED_DEF]]
set sdc [need_file [need MODE_SDC]]
set mode [file rootname [file tail $sdc]]

# CONSTRAINTS AS READ
# OpenSTA reports a pattern that matches nothing only as a warning, so every warning fails here.
set before $failures
lassign [captured {read_sdc $sdc}] code result text
if {$code} {
  fail "$mode: reading $sdc stopped: $result"
}
set messages [lmap line [split $text \n] { expr {[regexp {WARNING|ERROR|Error|Warning} $line] ? $line : [continue]} }]
foreach line $messages {
  fail "$mode: $line"
}
if {$failures == $before} {
  pass "$mode: $sdc read without a warning, and every object it names was found"
}

# ENDPOINTS AND REGISTER CLOCKS
proc is_check {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[regexp {setup|hold|recovery|removal} [$edge role]]} {
      set found 1
    }
  }
  $edges finish
  return $found
}

set before $failures
lassign [captured {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock \
  -no_clock -loops -generated_clocks}] code result text
if {$code} {
  fail "$mode: check_setup stopped: $result"
}
set kind ""
set listed {}
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> count kind]} {
    dict set listed $kind {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
    dict lappend listed $kind $name
  } elseif {[string trim $line] ne ""} {
    fail "$mode: check_setup line not understood: $line"
  }
}
dict for {kind names} $listed {
  if {[string match "input port* missing set_input_delay" $kind]} {
    # An input without a delay fails only where an untimed path from it reaches a timing check or an
    # output. The clock ports of the other mode end at the root muxes, which case analysis blocks.
    set idle {}
    set timed {}
    foreach name $names {
      set reached {}
      foreach path [find_timing_paths -from [get_ports $name] -unconstrained -path_delay max \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {[is_check [$path pin]]} {
          lappend reached [get_full_name [$path pin]]
        }
      }
      if {[llength $reached]} {
        lappend timed $name
        set example "$name reaches [lindex $reached 0]"
      } else {
        lappend idle $name
      }
    }
    if {[llength $timed]} {
      fail "$mode: [llength $timed] inputs without an input delay reach timing checks: [shortened $timed] ($example)"
    }
    if {[llength $idle]} {
      puts "note $mode: inputs without an input delay that reach no timing check: [join $idle]"
    }
  } else {
    fail "$mode: [llength $names] $kind: [shortened $names]"
  }
}

if {$failures == $before} {
  pass "$mode: every endpoint is constrained and every register has a clock"
}

if {$failures} {
  puts "CONSTRAINT CHECK FAILED in mode $mode: $failures misses"
  exit 1
}
puts "CONSTRAINT CHECK PASSED in mode $mode"
