# Run once on the routed block (CHECK_SIDE block) and once on the timing model inside a holder of
# its own (CHECK_SIDE model), with the same constraints; the model run compares the two.
source [file join [file dirname [info script]] block_ports.tcl]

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

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Worst slack in ns over every path group, or "-" where no path is timed
proc worst_slack {arguments} {
  set worst ""
  foreach path_end [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

# {port check edge} -> slack for every port that is not a clock. Inputs give setup and hold from
# the pin, outputs the late and early paths to it.
proc port_slacks {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set found {}
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      foreach {check delay} [expr {$input ? {setup max hold min} : {late max early min}}] {
        set point [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
        dict set found [list $name $check $edge] [worst_slack [list $point $port -path_delay $delay]]
      }
    }
  }
  return $found
}

set side [need CHECK_SIDE]
set mode [need CHECK_MODE]
set corner [need CHECK_CORNER]

# DESIGN
if {$side eq "block"} {
  foreach lib [need CHECK_LIBS] {
    read_liberty [need_file $lib]
  }
  foreach lef [need CHECK_LEFS] {
    read_lef [need_file $lef]
  }
  read_def [need_file [need CHECK_DEF]]
  read_spef [need_file [need CHECK_SPEF]]
} elseif {$side eq "model"} {
  # As a chip reads them: the model for late paths and its early twin for early ones
  read_liberty -max [need_file [need CHECK_MODEL]]
  read_liberty -min [need_file [need CHECK_EARLY_MODEL]]
  foreach lef [need CHECK_LEFS] {
    read_lef [need_file $lef]
  }
  set holder [need CHECK_HOLDER]
  write_holder $holder wryneck_im2c_holder [block_ports [need_file [need CHECK_NETLIST]]] {{u_block ""}}
  read_verilog $holder
  link_design wryneck_im2c_holder
} else {
  puts "FAIL CHECK_SIDE is $side, not block or model"
  exit 1
}

# BOUNDARY CONDITIONS
# The hand-off SDC of this mode and corner without its driving cells, as the model was written:
# the same clocks, budgets, loads and exceptions on both sides. The model holds no derates, so the
# compared figures are taken without them, and the block's figures with them are kept beside.
set kept {}
foreach line [split [read_text [need_file [need CHECK_SDC]]] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
set sdc [file rootname [need CHECK_FIGURES]].sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
if {$side eq "model"} {
  # The model has no SRAM cells for the derate lines to name, and its figures are taken without derates.
  rename set_timing_derate block_set_timing_derate
  proc set_timing_derate {args} {}
}
read_sdc $sdc

set derated {}
if {$side eq "block"} {
  set derated [port_slacks]
  unset_timing_derate
}
set nominal [port_slacks]

# CLOCK INSERTION
# {clock {edge {earliest latest}}}: on the block from the clock tree, on the model from its
# clock tree path arcs
set insertion {}
if {$side eq "block"} {
  with_output_to_variable text {report_clock_latency -digits 4}
  set clock ""
  set edge ""
  foreach line [split $text "\n"] {
    regexp {^Clock (\S+)} $line -> clock
    regexp {^(rise|fall) -> } $line -> edge
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> earliest latest]} {
      dict set insertion $clock $edge [list $earliest $latest]
    }
  }
} else {
  set text [read_text [need CHECK_MODEL]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin_text ""
    regexp [format {pin\("%s"\) \{(.*?)\n    \}} $name] $text -> pin_text
    foreach edge {rise fall} {
      set values {}
      foreach kind {min max} {
        foreach group [lrange [split [string map {"timing()" \x01} $pin_text] \x01] 1 end] {
          if {[string match "*timing_type : ${kind}_clock_tree_path;*" $group]
              && [regexp [format {cell_%s\(scalar\) \{\s*values\("([-0-9.]+)"\)} $edge] $group -> value]} {
            lappend values $value
          }
        }
      }
      if {[llength $values] == 2} {
        dict set insertion $name $edge $values
      }
    }
  }
}

# FIGURES OF THIS SIDE
set channel [open [need CHECK_FIGURES] w]
dict for {key slack} $nominal {
  set with_derates [expr {[dict exists $derated $key] ? [dict get $derated $key] : "-"}]
  puts $channel "$key $slack $with_derates"
}
dict for {clock edges} $insertion {
  dict for {edge values} $edges {
    puts $channel "$clock insertion $edge [format %.4f [lindex $values 0]] [format %.4f [lindex $values 1]]"
  }
}
close $channel
if {$side eq "block"} {
  puts "block figures: [dict size $nominal] port checks, [dict size $insertion] clocks"
  exit 0
}

# COMPARISON
# Checks and clock-to-output of the model agree with the block within the tolerance, and a path
# that one side times and the other does not is a failure.
set tolerance [need CHECK_TOLERANCE_NS]
set block {}
foreach line [split [string trim [read_text [need_file [need CHECK_BLOCK_FIGURES]]]] "\n"] {
  dict set block [lrange $line 0 2] [lrange $line 3 4]
}
set failures 0

# EARLY MODEL AGAINST THE LATE ONE
# The session above takes setup from the late model and hold from the early one, while a chip that
# reads one model takes both from it. So the early model must equal the late one line by line,
# apart from its name, its comment and the clock-to-output tables of the outputs.
proc model_lines {path} {
  set lines {}
  foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
    if {[string match "/\\**" [string trimleft $line]]} continue
    if {[regexp {^library \((\S+?)(_early)?\) \{$} $line -> name]} {
      set line "library ($name) \{"
    }
    lappend lines $line
  }
  return $lines
}
set late_lines [model_lines [need CHECK_MODEL]]
set early_lines [model_lines [need CHECK_EARLY_MODEL]]
set unequal {}
set shifted 0
if {[llength $late_lines] != [llength $early_lines]} {
  lappend unequal "the early model has [llength $early_lines] lines and the late one [llength $late_lines]"
} else {
  set pin library
  set direction ""
  set table ""
  foreach late $late_lines early $early_lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $late -> pin]} {
      set direction ""
      set table ""
    }
    regexp {^\s*direction\s*:\s*(\w+)} $late -> direction
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $late]} {
      set table clock-to-output
    } elseif {[regexp {^\s*(timing\(\)|rise_transition\(|fall_transition\()} $late]} {
      set table ""
    }
    if {$late eq $early} continue
    if {$direction eq "output" && $table ne "" && [regexp {^\s*values\(} $late] && [regexp {^\s*values\(} $early]} {
      incr shifted
      continue
    }
    lappend unequal "$pin differs in the early model outside the clock-to-output tables: late \"[string trim $late]\", early \"[string trim $early]\""
  }
}
foreach text [lrange $unequal 0 9] {
  puts "FAIL $text"
}
if {![llength $unequal]} {
  puts "early model equal to the late one apart from $shifted clock-to-output tables"
}
incr failures [llength $unequal]

set rows {}
dict for {key slack} $nominal {
  if {![dict exists $block $key]} {
    puts "FAIL [join $key] is not among the block's figures"
    incr failures
    continue
  }
  lassign [dict get $block $key] reference with_derates
  if {$slack eq "-" && $reference eq "-"} continue
  if {$slack eq "-" || $reference eq "-"} {
    puts "FAIL [join $key]: block $reference, model $slack"
    incr failures
    continue
  }
  set difference [expr {$slack - $reference}]
  if {abs($difference) > $tolerance} {
    puts "FAIL [join $key]: block $reference ns, model $slack ns"
    incr failures
  }
  lappend rows [list {*}$key $reference $slack $difference $with_derates]
}
dict for {clock edges} $insertion {
  dict for {edge values} $edges {
    set key [list $clock insertion $edge]
    if {![dict exists $block $key]} {
      puts "FAIL $clock has no $edge insertion delay on the block"
      incr failures
      continue
    }
    foreach model_value $values block_value [dict get $block $key] bound {earliest latest} {
      set difference [expr {$model_value - $block_value}]
      if {abs($difference) > $tolerance} {
        puts "FAIL $clock $bound $edge insertion: block $block_value ns, model $model_value ns"
        incr failures
      }
      lappend rows [list $clock "insertion $bound" $edge $block_value $model_value $difference -]
    }
  }
}
foreach key [dict keys $block] {
  lassign $key name check edge
  if {$check eq "insertion" ? ![dict exists $insertion $name $edge]
      : ![dict exists $nominal $key] && [lindex [dict get $block $key] 0] ne "-"} {
    puts "FAIL [join $key] is on the block but not in the model"
    incr failures
  }
}

# TABLE
# A summary by port group and check (worst slack on each side, largest difference, worst slack with
# derates), then every figure
set summary {}
foreach row $rows {
  lassign $row port check edge reference slack difference with_derates
  regsub {\[\d+\]$} $port {} group
  set key [list $group $check]
  if {![dict exists $summary $key]} {
    dict set summary $key [list $reference $slack 0.0 $with_derates]
  }
  lassign [dict get $summary $key] worst_block worst_model largest worst_derated
  if {$with_derates ne "-" && ($worst_derated eq "-" || $with_derates < $worst_derated)} {
    set worst_derated $with_derates
  }
  dict set summary $key [list [expr {min($worst_block, $reference)}] [expr {min($worst_model, $slack)}] \
    [expr {max($largest, abs($difference))}] $worst_derated]
}

set table [need CHECK_TABLE]
set channel [open $table w]
puts $channel "# $mode mode at $corner: slack in ns with the hand-off SDC, no driving cells and no derates"
puts $channel "# (model minus block within $tolerance ns); the last column is the block's slack with the SDC's derates."
puts $channel "# Insertion rows give the clock's earliest and latest arrival at the block's registers and macros."
puts $channel ""
puts $channel [format "%-16s %-18s %9s %9s %9s %9s" group check block model largest derated]
dict for {key values} $summary {
  lassign $values worst_block worst_model largest worst_derated
  puts $channel [format "%-16s %-18s %9.4f %9.4f %9.4f %9s" {*}$key $worst_block $worst_model $largest $worst_derated]
}
puts $channel ""
puts $channel [format "%-16s %-18s %-5s %9s %9s %9s %9s" port check edge block model difference derated]
foreach row $rows {
  lassign $row port check edge reference slack difference with_derates
  puts $channel [format "%-16s %-18s %-5s %9s %9s %9.4f %9s" $port $check $edge $reference $slack $difference $with_derates]
}
close $channel
puts "[llength $rows] figures compared, $failures failures, table in $table"
if {$failures} {
  puts "MODEL CHECK FAILED: $mode $corner"
  exit 1
}
puts "MODEL CHECK PASSED: $mode $corner"
