# Reads the block's LEF and one mode's timing models at every corner as a chip would, with the
# block placed twice in a netlist of this script's own.
source [file join [file dirname [info script]] block_ports.tcl]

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

# PINS WITHOUT ARCS
# Static pins, pins of the other mode and the one unread input have no arcs. htrans[0] tells SEQ
# from NONSEQ in AHB-Lite, and the block answers both alike.
set mode [need CHIP_MODE]
set static_pins [dict create \
  func {test_mode scan_en scan_clk scan_in* scan_out* htrans[0]} \
  shift {test_mode scan_en rx_clk tx_clk hclk htrans[0]}]
if {![dict exists $static_pins $mode]} {
  puts "FAIL no pins without arcs are listed for mode $mode"
  exit 1
}
set static_pins [dict get $static_pins $mode]
# Reset and stop pins are timed to their synchronizers without a hold check. hresetn is an AHB
# input with setup and hold in the functional mode.
set async_pins {*_rst_n *_stop}
if {$mode ne "func"} {
  lappend async_pins hresetn
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {$name eq $pattern || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# VIEWS
# Each corner has a model for late paths and its early twin for early ones.
set corners [need CHIP_CORNERS]
set models [need CHIP_MODELS]
set early_models [need CHIP_EARLY_MODELS]
if {[llength $corners] != [llength $models] || [llength $corners] != [llength $early_models]} {
  puts "FAIL [llength $corners] corners for [llength $models] models and [llength $early_models] early models"
  exit 1
}
define_corners {*}$corners
set views {}
foreach corner $corners model $models early_model $early_models {
  read_liberty -corner $corner -max [need_file $model]
  read_liberty -corner $corner -min [need_file $early_model]
  lappend views "$corner late" $model "$corner early" $early_model
}
read_lef [need_file [need CHIP_TECH_LEF]]
read_lef [need_file [need CHIP_LEF]]

# CHIP NETLIST
set ports [block_ports [need_file [need CHIP_NETLIST]]]
set netlist [need CHIP_TOP]
write_holder $netlist chip_top $ports {{u_chain0 chain0_} {u_chain1 chain1_}}
read_verilog $netlist
utl::redirectStringBegin
set linked [catch {link_design chip_top} message]
set log [utl::redirectStringEnd]
if {$linked} {
  puts "FAIL link: $message"
  exit 1
}
set warnings [regexp -all -inline -line {^\[WARNING.*$} $log]
if {[llength $warnings]} {
  foreach warning [lrange $warnings 0 9] {
    fail "link: $warning"
  }
} else {
  pass "chip_top links with two instances of wryneck_im2c"
}

# PIN NAMES OF THE THREE VIEWS
set netlist_pins {}
foreach port $ports {
  lassign $port direction range name
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set netlist_pins "$name\[$bit\]" $direction
    }
  } else {
    dict set netlist_pins $name $direction
  }
}

set master [[ord::get_db] findMaster wryneck_im2c]
if {$master eq "NULL"} {
  puts "FAIL the LEF has no macro wryneck_im2c"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "the LEF macro is of class [$master getType], not BLOCK"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set cells {}
foreach {corner model} $views {
  set channel [open $model r]
  set head [read $channel 4096]
  close $channel
  if {![regexp {library\s*\(\s*(\S+?)\s*\)} $head -> library]} {
    puts "FAIL $model names no library"
    exit 1
  }
  set cell [lindex [get_lib_cells -quiet $library/wryneck_im2c] 0]
  if {$cell eq ""} {
    puts "FAIL $model has no cell wryneck_im2c"
    exit 1
  }
  dict set cells $corner $cell
  set liberty_pins {}
  set liberty_supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend liberty_supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set liberty_pins [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set liberty_pins [$port name] [get_property $port direction]
    }
  }
  $iterator finish

  set unmatched {}
  foreach {first second label} [list $netlist_pins $lef_pins "netlist, LEF" $netlist_pins $liberty_pins "netlist, Liberty" \
                                     $lef_pins $liberty_pins "LEF, Liberty"] {
    foreach name [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
      if {![dict exists $first $name] || ![dict exists $second $name]} {
        lappend unmatched "$name ($label)"
      } elseif {[dict get $first $name] ne [dict get $second $name]} {
        lappend unmatched "$name [dict get $first $name] against [dict get $second $name] ($label)"
      }
    }
  }
  if {[lsort $lef_supplies] ne [lsort $liberty_supplies]} {
    lappend unmatched "supplies [lsort $lef_supplies] in the LEF, [lsort $liberty_supplies] in the Liberty"
  }
  if {[llength $unmatched]} {
    fail "$corner: [llength $unmatched] unmatched pins: [join [lrange $unmatched 0 9] {, }]"
  } else {
    pass "$corner: [dict size $netlist_pins] pins and the supplies [lsort $lef_supplies] match in netlist, LEF and Liberty"
  }
}

# ARCS OF EACH PIN
# Every input needs a setup or recovery check and, unless it is asynchronous, a hold check; every
# output a clock-to-output arc; every clock its insertion delay. Each corner has the same arcs.
set arc_lists {}
set graph_arcs 0
dict for {corner cell} $cells {
  set roles {}
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] name]}]
    set to [[$arc_set to] name]
    dict lappend roles $to [$arc_set role]
    lappend arcs "$from $to [$arc_set role]"
  }
  dict set arc_lists $corner [lsort $arcs]
  # Insertion delays have no start pin and make no timing edge.
  set graph_arcs [llength [lsearch -all -inline -not $arcs "- *"]]
  set clocks {}
  foreach arc $arcs {
    if {[lindex $arc 0] ne "-"} {
      lappend clocks [lindex $arc 0]
    }
  }
  set clocks [lsort -unique $clocks]

  set missing {}
  set timed 0
  dict for {name direction} $netlist_pins {
    set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {[matches $name $static_pins]} {
      if {[llength $have]} {
        puts "note $corner: $name is listed without arcs but has [lsort -unique $have]"
      }
      continue
    }
    set lacking {}
    if {$direction eq "output"} {
      if {"Reg Clk to Q" ni $have} {
        lappend lacking clock-to-output
      }
    } elseif {$name in $clocks} {
      foreach role {"min clock tree path" "max clock tree path"} {
        if {$role ni $have} {
          lappend lacking $role
        }
      }
    } else {
      if {"setup" ni $have && "recovery" ni $have} {
        lappend lacking "setup or recovery"
      }
      if {"hold" ni $have && ![matches $name $async_pins]} {
        lappend lacking hold
      }
    }
    if {[llength $lacking]} {
      lappend missing "$name ([join $lacking {, }])"
    } else {
      incr timed
    }
  }
  if {[llength $missing]} {
    fail "$corner: [llength $missing] pins lack arcs: [join [lrange $missing 0 9] {; }]"
  } else {
    pass "$corner: $timed pins have their arcs, [llength $arcs] arc sets, clocks $clocks"
  }
}
set first [lindex [dict values $arc_lists] 0]
dict for {corner arcs} $arc_lists {
  if {$arcs ne $first} {
    fail "$corner has other arcs than [lindex [dict keys $arc_lists] 0]"
  }
}

# BOTH INSTANCES
foreach instance {u_chain0 u_chain1} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "wryneck_im2c"} {
    fail "$instance is not an instance of the LEF macro"
    continue
  }
  set open {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [[$iterm getMTerm] getName]
    }
  }
  set pins [get_pins $instance/*]
  set without_port {}
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq ""} {
      lappend without_port [get_full_name $pin]
    }
  }
  set edges [llength [concat {*}[get_timing_edges -of_objects [get_cells $instance]]]]
  if {[llength $open] || [llength $without_port] || [llength $pins] != [dict size $netlist_pins] || $edges != $graph_arcs} {
    fail "$instance: [llength $pins] pins, unconnected [lrange $open 0 9], without a Liberty port [lrange $without_port 0 9], $edges timing edges for $graph_arcs arcs"
  } else {
    pass "$instance: [llength $pins] pins connected, $edges timing edges"
  }
}

if {$failures} {
  puts "CHIP READ FAILED: $mode, $failures failures"
  exit 1
}
puts "CHIP READ PASSED: $mode"
