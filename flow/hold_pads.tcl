# HOLD PADS
# Hold repair mends only the ends that miss hold, and every cell that it adds is listed with the
# ends it feeds, one file for each stage and mode in the reports folder.
proc hold_repair_args {} {
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    return $::env(HOLD_REPAIR_ARGS)
  }
  return {}
}

proc hold_snapshot {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Ends that a new cell feeds, through any buffers behind it
proc hold_pad_ends {inst} {
  set ends {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        set master [get_lib_cells -quiet -of_objects [get_cells -quiet [$other getName]]]
        if {$master eq "" || ![get_property $master is_buffer]} {
          lappend ends [$other getName]/[[$load getMTerm] getName]
        } elseif {![dict exists $seen [$other getName]]} {
          dict set seen [$other getName] 1
          lappend pending $other
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend ends [$bterm getName]
      }
    }
  }
  return [lsort -unique $ends]
}

proc hold_record {stage mode before} {
  set out [open [file join $::env(REPORTS_DIR) hold_pads_${stage}_$mode.tsv] w]
  puts $out [join {stage mode cell master ends} "\t"]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![string match hold* [$inst getName]]} continue
    puts $out [join [list $stage $mode [$inst getName] [[$inst getMaster] getName] [join [hold_pad_ends $inst] " "]] "\t"]
    incr count
  }
  close $out
  puts "hold pads: $count cells added at $stage ($mode)"
}
