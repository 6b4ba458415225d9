source [file join [file dirname [info script]] cluster_floorplan.tcl]

source [file join [file dirname [info script]] fence.tcl]

foreach {name box patterns} $fences {
  fence $name $box $patterns
}

# Where an arrangement gives the north strip's lower edge, each reference builder is fenced there
# under its carriers' quarter of the north edge.
if {[info exists builder_strip_y0]} {
  set quarter [expr {$core_width / 4}]
  for {set carrier 0} {$carrier < 4} {incr carrier} {
    fence reference_builder$carrier [list [expr {$core_x0 + $carrier * $quarter + 60}] $builder_strip_y0 \
      [expr {$core_x0 + ($carrier + 1) * $quarter - 60}] [expr {$core_y1 - 10}]] [list u_ref_builder$carrier.*]
  }
}
