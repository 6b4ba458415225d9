# FLOORPLAN GEOMETRY
# Bands from north to south: reference strip, correction band with the receive memory at its
# west end, carrier-memory row, estimator channel, Gram row with the control region east of it,
# south strip.
source [file join [file dirname [info script]] floorplan_grid.tcl]

set reference_strip 140.0
set south_strip 120.0
set estimator_channel 260.0
set inner_gap 60.0
set outer_channel_min 30.0

# Gram row above the south strip
set gram_top [top_on_routing_grid [expr {$core_y0 + $south_strip + $small_sram_height + 6.9}]]
set gram_y [expr {$gram_top - $small_sram_height}]

# Carrier-memory row above the estimator channel
set carrier_top [top_on_routing_grid [expr {$gram_top + $estimator_channel + $small_sram_height + 6.9}]]
set carrier_y [expr {$carrier_top - $small_sram_height}]

# Receive memory under the reference strip, flush with the west edge
set rx_top [top_on_routing_grid [expr {$core_y1 - $reference_strip}]]
set rx_y [expr {$rx_top - $large_sram_height}]

set correction_band [expr {$rx_y - $carrier_top}]
if {$correction_band < 60.0} {
  error "floorplan: the core is [format %.1f $core_height] um high, which leaves [format %.1f $correction_band] um\
    between the receive memory and the carrier-memory row"
}

# Carrier-memory row across the core, the outer channels taking what the inner gaps leave
set carrier_span [expr {4 * $small_sram_width + 3 * $inner_gap}]
set outer_channel [expr {($core_width - $carrier_span) / 2}]
if {$outer_channel < $outer_channel_min} {
  error "floorplan: outer channels of [format %.1f $outer_channel] um are below $outer_channel_min um"
}
set carrier_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend carrier_x [on_site_grid [expr {$core_x0 + $outer_channel + $index * ($small_sram_width + $inner_gap)}] $core_x0 $site_width]
}

# Gram row from the west edge
set gram_x {}
for {set index 0} {$index < 3} {incr index} {
  lappend gram_x [on_site_grid [expr {$core_x0 + $index * ($small_sram_width + $inner_gap)}] $core_x0 $site_width]
}
set gram_x1 [expr {[lindex $gram_x end] + $small_sram_width}]
