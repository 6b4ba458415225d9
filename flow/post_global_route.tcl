# ANTENNAS
# Nets into the SRAMs get their gate area from the run-time LEF only. They are repaired here with
# a margin on the ratio, since each repair after detailed routing costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
