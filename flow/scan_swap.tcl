# SCAN FLOP SWAP
# Every flop takes the master of the same family and drive with a scan multiplexer in front of it
# (dfxtp to sdfxtp, dfrtp to sdfrtp, dfstp to sdfstp, edfxtp to sedfxtp), found as the master with
# an added s, every pin of the old one, and SCD and SCE. The enable flop keeps its enable inside
# the cell, so the swap needs no added gate. Until the chains are stitched, SCE hangs on scan_en
# and SCD on the flop's own output, which holds the flop if the enable ever rises.
set block [ord::get_db_block]
set db [ord::get_db]

# Both stages of every synchronizer stay plain flops and off the chains, so that the crossing
# that the first stage takes keeps its two-flop form in every mode.
# Patterns match the name without the escapes that the database puts before brackets.
set synchronizer_pattern {*.stage\[[01]\]*}

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

set twins {}
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)([a-z]+_[0-9]+)$} $name -> library cell]} continue
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  if {![dict exists $twins $name]} {
    set twin [$db findMaster ${library}s$cell]
    if {$twin ne "NULL"} {
      foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} { set twin NULL }
      }
      if {[$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} { set twin NULL }
    }
    dict set twins $name $twin
  }
  set twin [dict get $twins $name]
  if {$twin eq "NULL"} {
    error "scan swap: flop [$inst getName] is a $name, which has no scan twin"
  }
  set inst_name [$inst getName]
  if {[string match $synchronizer_pattern [string map {\\ {}} $inst_name]]} {
    lappend kept $inst_name
    continue
  }
  lappend swapped [list $inst $twin]
}

# The old flop is removed and its twin made under the same name, since the master of an instance
# can only be changed to one with the same pins.
set counts {}
foreach pair $swapped {
  lassign $pair inst twin
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placed [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  dict incr counts "[[$inst getMaster] getName] -> [$twin getName]"
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block $inst_name.scan_q]
    [$flop findITerm Q] connect [dict get $connections Q]
  }
  [$flop findITerm SCD] connect [dict get $connections Q]
  if {$placed ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus $placed
  }
}

dict for {change count} $counts {
  puts "scan swap: $count $change"
}
puts "scan swap: [llength $swapped] flops swapped, [llength $kept] synchronizer stages kept"
