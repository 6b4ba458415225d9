# {direction range name} for each port of the block, from the port declarations of its netlist
proc block_ports {netlist} {
  set ports {}
  set channel [open $netlist r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|sky130_|endmodule)} $line]} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    error "no port declarations in $netlist"
  }
  return $ports
}

# Verilog of a module that holds the block once for each {instance prefix}, with each pin wired to a
# port of the module named by the prefix and the pin
proc write_holder {path module ports instances} {
  set names {}
  set declarations ""
  foreach {instance prefix} [concat {*}$instances] {
    foreach port $ports {
      lassign $port direction range name
      lappend names $prefix$name
      append declarations " $direction $range $prefix$name;\n"
    }
  }
  set channel [open $path w]
  puts $channel "module $module ([join $names {, }]);"
  puts -nonewline $channel $declarations
  foreach {instance prefix} [concat {*}$instances] {
    set connections [lmap port $ports { format ".%s(%s%s)" [lindex $port 2] $prefix [lindex $port 2] }]
    puts $channel " wryneck_im2c $instance ([join $connections {, }]);"
  }
  puts $channel "endmodule"
  close $channel
}
