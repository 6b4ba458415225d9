# laypnr repairs on extracted wires and routes again. Shift comes first, because its hold across
# domains is invisible to the functional repair. The cells it adds are then held, since the
# functional repair sees no need for them and would size them down. Run the other way round, a
# shift repair after the functional one left the held_data to loading_value crossing at -0.55 ns
# of functional setup on one layout.
define_process_corner -ext_model_index 0 X
set extraction [list -ext_model_file $::env(ROUTE_RC_RULES)]

proc shift_hold_repair {stage} {
  set before [hold_snapshot]
  source $::env(SHIFT_SDC_FILE)
  repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTE_RC_RULES_FAST)] -route_args $::all_args \
    -hold_margin 0.02 -hold_args [hold_repair_args] -skip_design
  hold_record route $stage $before
  delete_clock [get_clocks scan_clk]
  source $::env(FUNC_SDC_FILE)
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "routed $stage repair: $held cells added and held"
}

shift_hold_repair shift

# Metal fill comes after this repair and adds to every long net's capacitance. A port buffer's
# 537 um wire that this repair read within the slew limit came out at 0.80 ns at sign-off against
# 0.75 ns (run r18, layout a9), and still did with the repair working to 0.70 ns (a10). The repair
# works to 0.62 ns of slew, which clears it (a12), and the saved constraints keep the constraint
# file's limit.
set before [hold_snapshot]
set_max_transition 0.62 [current_design]
repair_routed_timing -extract_args $extraction -route_args $::all_args -hold_margin 0.05 -hold_args [hold_repair_args]
hold_record route func $before

# The functional repair's slew buffers can make a shift path faster: at the 0.62 ns aim, and with
# 15% more wire capacitance through the fill share (a11), one sped up a control-to-correction
# path and left shift hold at ff 0.049 ns short (run r18, a12). Shift hold alone is repaired once
# more, and what it adds is held as well (a13).
shift_hold_repair shift_after_func
