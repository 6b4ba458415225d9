# UNIT NAMES OF THE FLOW'S CELLS
# Buffers, hold cells and other cells that the flow adds are named at the top level, so the power
# report and the cell count by unit leave them out. A group of such cells joined by their nets goes
# into a unit when every other pin on those nets belongs to that one unit: it is renamed
# <unit>.<name>. A group that reaches a port, another unit or a cell that stays at the top level
# keeps its names. Clock tree cells and the held delay cells of the ungated branches stay where the
# clock scripts look for them.
set block [ord::get_db_block]

proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  set name [$inst getName]
  set dot [string first . $name]
  if {$dot < 0} {
    return ""
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

proc layout_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 1
  }
  regexp {__(fill|tapvpwrvgnd|decap|diode|fakediode)_} [$master getName]
}

proc clock_cell {inst} {
  if {[regexp {^(clkbuf_|clkload|clknet|u_(cor|est|ref|ctl)_clock_|u_rx_clock_mux_)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# CANDIDATES
# Gates and registers that synthesis left in the top module keep their names.
set candidates {}
foreach inst [$block getInsts] {
  if {[string first . [$inst getName]] >= 0 || [regexp {^_[0-9]+_$|\$} [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [layout_only $master] || [clock_cell $inst]} continue
  dict set candidates $inst 1
}

# GROUPS
# Candidates that share a net form one group, so a chain of hold cells or a pair of buffers between
# two cells of one unit moves with it.
set group_of {}
set members {}
set next_group 0
dict for {inst -} $candidates {
  if {[dict exists $group_of $inst]} continue
  set group $next_group
  incr next_group
  set pending [list $inst]
  dict set group_of $inst $group
  set cells {}
  set units {}
  set outside {}
  set seen_nets {}
  while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend cells $cell
    foreach net [signal_nets $cell] {
      if {[dict exists $seen_nets $net]} continue
      dict set seen_nets $net 1
      if {[llength [$net getBTerms]]} {
        dict set outside port 1
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[dict exists $candidates $other]} {
          if {![dict exists $group_of $other]} {
            dict set group_of $other $group
            lappend pending $other
          }
          continue
        }
        set unit [unit_of $other]
        if {$unit eq ""} {
          dict set outside top_cell 1
        } else {
          dict set units $unit 1
        }
      }
    }
  }
  if {[dict size $outside] == 0 && [dict size $units] > 1} {
    dict set outside units 1
  }
  dict set members $group [list $cells [dict keys $units] [dict keys $outside]]
}

# UNITS IN PLACEMENT REGIONS
# A unit held in a region keeps every cell of its name inside it, and the flow's cells that serve
# it are placed outside, so they stay at the top level.
set fenced {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set fenced [unit_of $inst] 1
  }
}

# RENAMING
set renamed {}
set left {}
set left_cells 0
dict for {group entry} $members {
  lassign $entry cells units outside
  if {[llength $outside] || [llength $units] != 1} {
    set reason [expr {[llength $outside] ? [lindex $outside 0] : "no_unit"}]
    dict incr left $reason [llength $cells]
    incr left_cells [llength $cells]
    continue
  }
  set unit [lindex $units 0]
  if {[dict exists $fenced $unit]} {
    dict incr left fenced [llength $cells]
    incr left_cells [llength $cells]
    continue
  }
  foreach cell $cells {
    set new_name $unit.[$cell getName]
    if {[$block findInst $new_name] ne "NULL" || ![$cell rename $new_name]} {
      dict incr left name_taken
      incr left_cells
      continue
    }
    dict incr renamed $unit
  }
}

# SUMMARY
set lines {}
set total 0
foreach unit [lsort [dict keys $renamed]] {
  lappend lines [format "unit names: %-18s %6d renamed" $unit [dict get $renamed $unit]]
  incr total [dict get $renamed $unit]
}
lappend lines "unit names: $total cells renamed into [dict size $renamed] units, $left_cells left at the top level"
foreach reason {port top_cell units no_unit fenced name_taken} {
  if {[dict exists $left $reason]} {
    lappend lines [format "unit names: %6d left, %s" [dict get $left $reason] [dict get {
      port "group reaches a port" top_cell "group reaches a top-level cell" units "group reaches several units"
      no_unit "group reaches no unit" fenced "its unit is held in a placement region"
      name_taken "new name already taken"} $reason]]
  }
}
foreach line $lines {
  puts $line
}
if {[info exists ::env(UNIT_NAMES_REPORT)] && $::env(UNIT_NAMES_REPORT) ne ""} {
  set report [open $::env(UNIT_NAMES_REPORT) w]
  puts $report [join $lines \n]
  close $report
}
