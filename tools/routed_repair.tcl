# laypnr repairs on extracted wires and routes again. Shift comes first, because its hold across
# domains is invisible to the functional repair. The cells it adds are then held, since the
# functional repair sees no need for them and would size them down. Run the other way round, a
# shift repair after the functional one left the held_data to loading_value crossing at -0.55 ns
# of functional setup on one layout.
define_process_corner -ext_model_index 0 X
set extraction [list -ext_model_file $::env(ROUTE_RC_RULES)]

set before [hold_snapshot]
source $::env(SHIFT_SDC_FILE)
repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTE_RC_RULES_FAST)] -route_args $::all_args \
  -hold_margin 0.02 -hold_args [hold_repair_args] -skip_design
hold_record route shift $before
delete_clock [get_clocks scan_clk]
source $::env(FUNC_SDC_FILE)
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "routed shift repair: $held cells added and held"

set before [hold_snapshot]
repair_routed_timing -extract_args $extraction -route_args $::all_args -hold_margin 0.05 -hold_args [hold_repair_args]
hold_record route func $before
