# ECO NETLIST (laypnr update_netlist)
# The routed database of the release takes on the netlist mirror: cells and wires that still
# serve stay, the changed fan-in cones come in from the patched synthesis, dead gates go, and new
# cells get a place near their loads. The added and removed cells are listed for the later stages
# and for the frozen check.
source $::env(ECO_LOAD_TCL)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A net that only gains pins keeps its wires, which the router then extends to the new pins,
# rather than routing it anew across the trunks that it passed before. update_netlist removes
# the wires of every net that it changes, so all wires are detached from their nets first and
# handed back afterwards to each net that kept its pins or gained some.
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return $names
}

set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  dict set detached [$net getName] [list $net $wire [pin_names $net]]
  $wire detach
}

set changed_nets [update_netlist $::env(ECO_MIRROR)]

set extended_nets {}
set rerouted 0
set current {}
foreach net [$block getNets] {
  dict set current [$net getName] $net
}
dict for {name entry} $detached {
  lassign $entry net wire old_pins
  # a removed net takes its wire with it
  if {![dict exists $current $name] || [dict get $current $name] ne $net} continue
  set new_pins [pin_names $net]
  set lost [lmap pin $old_pins { expr {$pin in $new_pins ? [continue] : $pin} }]
  if {[llength $lost]} {
    odb::dbWire_destroy $wire
    incr rerouted
    continue
  }
  $wire attach $net
  if {[llength $new_pins] > [llength $old_pins]} {
    lappend extended_nets $name
  }
}
set extended [llength $extended_nets]
puts "eco netlist: $extended nets keep their wires and gain pins, $rerouted lose pins and are routed anew"

# New gates that update_netlist or the synthesis left at top level go into their unit.
set new_names [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]} }]
foreach {old_name new_name} [eco_move_into_units $block $new_names] {
  puts "eco netlist: $old_name is now $new_name"
}

set out [open $::env(ECO_CHANGES) w]
set after {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    puts $out "added\t$name\t[[$inst getMaster] getName]"
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $out "resized\t$name\t[dict get $before $name]\t[[$inst getMaster] getName]"
  }
}
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    puts $out "removed\t$name\t$master"
    incr removed
  }
}
foreach name $extended_nets {
  puts $out "extended\t$name"
}
close $out
puts "eco netlist: $added cells added, $removed removed, $changed_nets nets with other pins"

write_db $::env(ECO_OUTPUT)
