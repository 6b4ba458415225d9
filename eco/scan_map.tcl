# SCAN AND REGISTER MAP OF THE ROUTED DATABASE
# Writes, for the netlist mirror, the master of every register and clock gate, the source of
# every scan input (a register or a port, through buffers and inverters) and the tail register
# of every chain output. Names lose the escapes that the database puts before brackets.
source $::env(ECO_LOAD_TCL)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Walks back from a net through single-input buffers and inverters to a register output, a
# port or one of the scan port cells, and gives the source and the number of inversions.
set ::port_cell_pattern {scan_in_gate_* scan_out_gate_* scan_in_buffer_* scan_out_buffer_*}
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "scan map: net [$net getName] has no driver"
      }
      return [list port [plain [[lindex $bterms 0] getName]] $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    foreach pattern $::port_cell_pattern {
      if {[string match $pattern [$inst getName]]} {
        return [list cell [plain [$inst getName]] $inversions [[$driver getMTerm] getName]]
      }
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      return [list register [plain [$inst getName]] $inversions [[$driver getMTerm] getName]]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} {
      error "scan map: [plain [$inst getName]] ([$master getName]) lies on a scan path and is no buffer"
    }
    if {[string match *inv* [$master getName]]} { incr inversions }
    set net [[lindex $inputs 0] getNet]
  }
}

set out [open $::env(SCAN_MAP) w]
set registers 0
set links 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL"} continue
  if {[$master getType] ne "CORE"} continue
  puts $out "master\t[plain [$inst getName]]\t[$master getName]"
  incr registers
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$master findMTerm GATE] ne "NULL"} continue
  puts $out "link\t[plain [$inst getName]]\t[join [source_of [$scan_input getNet]] \t]"
  incr links
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set port_cell 0
  foreach pattern $::port_cell_pattern {
    if {[string match $pattern $name]} { set port_cell 1 }
  }
  if {!$port_cell} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins [[$iterm getMTerm] getName]=[join [source_of [$iterm getNet]] ,]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set bterms [[$iterm getNet] getBTerms]
    set load [expr {[llength $bterms] ? "port,[plain [[lindex $bterms 0] getName]]" : "net"}]
    lappend pins [[$iterm getMTerm] getName]=$load
  }
  puts $out "cell\t$name\t[[$inst getMaster] getName]\t[join $pins \t]"
}
close $out
puts "scan map: $registers registers and clock gates, $links scan links"
