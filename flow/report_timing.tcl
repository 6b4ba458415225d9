# TIMING OF A SAVED STAGE AT BOTH CORNERS
# Setup is judged at ss and hold at ff, each with the derates and uncertainty of the constraints.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(STAGE_REPORT)].spef
    write_spef $spef
    read_spef $spef
  }
  default {
    error "stage report: no parasitics of kind $::env(STAGE_PARASITICS)"
  }
}

# Worst slack and the sum of the misses at one corner
proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
  }
  set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0] slack]
  format "worst %.3f ns, total %.3f ns" $worst $total
}

set out $::env(STAGE_REPORT)
set report [open $out w]
puts $report "stage [file tail $::env(STAGE_ODB)], parasitics $::env(STAGE_PARASITICS)"
puts $report "setup ss: [corner_slack slow max]"
puts $report "setup ff: [corner_slack fast max]"
puts $report "hold ss: [corner_slack slow min]"
puts $report "hold ff: [corner_slack fast min]"
close $report
report_design_area >> $out
report_clock_latency -corner slow -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 3 >> $out
report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 3 >> $out
report_checks -corner slow -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 > [file rootname $out]_paths.rpt
