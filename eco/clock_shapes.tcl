# Routed wire shapes and instance pins of every clock net, one line each, sorted
source $::env(ECO_LOAD_TCL)
read_def $::env(SHAPES_DEF)

set lines {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  foreach iterm [$net getITerms] {
    lappend lines "$name\tpin\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach item [eco_wire_items $wire] {
    if {[lindex $item 0] in {via block_via}} {
      lassign $item kind via x y
      lappend lines "$name\tvia\t$via\t$x $y"
    } else {
      lassign $item layer x0 y0 x1 y1
      lappend lines "$name\twire\t$layer\t$x0 $y0 $x1 $y1"
    }
  }
}

set output [open $::env(SHAPES_OUTPUT) w]
foreach line [lsort $lines] {
  puts $output $line
}
close $output
puts "clock shapes: [llength $lines] lines in $::env(SHAPES_OUTPUT)"
