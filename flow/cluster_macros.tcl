source [file join [file dirname [info script]] cluster_floorplan.tcl]
source [file join [file dirname [info script]] macro_common.tcl]

# MACROS
set placements {}
foreach {name master orientation x y} $macros {
  lappend placements $name $master $orientation [on_site_grid $x $core_x0 $site_width] $y
}
set placed [place_listed_macros $placements]
macro_keepouts $placed

# CHANNELS
# Cells placed in the channels between macros crowd their mouths and global routing overflows
# there, so each channel under 100 um and 20 um beyond its ends carry a soft blockage that leaves
# room for buffers.
set mouth [expr {round(20.0 * $dbu)}]
set widest [expr {round(100.0 * $dbu)}]
set boxes [lmap name $placed { [$block findInst $name] getBBox }]
set channels 0
foreach first $boxes {
  foreach second $boxes {
    if {$first eq $second} continue
    # Side by side: the gap from the first's east edge to the second's west edge
    set gap [expr {[$second xMin] - [$first xMax]}]
    set low [expr {max([$first yMin], [$second yMin])}]
    set high [expr {min([$first yMax], [$second yMax])}]
    if {$gap > 0 && $gap < $widest && $high > $low} {
      [odb::dbBlockage_create $block [$first xMax] [expr {max([$core_box yMin], $low - $mouth)}] \
        [$second xMin] [expr {min([$core_box yMax], $high + $mouth)}]] setSoft
      incr channels
    }
    # One above the other
    set gap [expr {[$second yMin] - [$first yMax]}]
    set low [expr {max([$first xMin], [$second xMin])}]
    set high [expr {min([$first xMax], [$second xMax])}]
    if {$gap > 0 && $gap < $widest && $high > $low} {
      [odb::dbBlockage_create $block [expr {max([$core_box xMin], $low - $mouth)}] [$first yMax] \
        [expr {min([$core_box xMax], $high + $mouth)}] [$second yMin]] setSoft
      incr channels
    }
  }
}
puts "macro placement: [llength $placed] macros, $channels channels under soft blockages"
