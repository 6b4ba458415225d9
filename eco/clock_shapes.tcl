# Routed wire shapes and instance pins of every clock net, one line each, sorted
foreach lef $::env(SHAPES_LEFS) {
  read_lef $lef
}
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
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend lines "$name\tvia\t[$via getName]\t$x $y"
    } else {
      lappend lines "$name\twire\t[[$shape getTechLayer] getName]\t[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}

set output [open $::env(SHAPES_OUTPUT) w]
foreach line [lsort $lines] {
  puts $output $line
}
close $output
puts "clock shapes: [llength $lines] lines in $::env(SHAPES_OUTPUT)"
