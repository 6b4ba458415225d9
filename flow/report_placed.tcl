# PLACED TIMING AT SS, WITH DERATES AND UNCERTAINTY, AND ROUTING DEMAND
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_worst_slack -max -digits 3 > $out/placed_slack.rpt
report_tns -digits 3 >> $out/placed_slack.rpt
report_worst_slack -min -digits 3 >> $out/placed_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $out/placed_slack.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/placed_paths.rpt
report_design_area > $out/placed_area.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $out/placed_congestion.rpt -allow_congestion -verbose
