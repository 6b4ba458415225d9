# REPAIR OF THE TEST NETS
# Under the functional case analysis the scan_en and test_mode nets are constant, and repair leaves
# them alone behind their first cell, yet both switch in the other mode. The case analysis is lifted
# from the two ports while the design is repaired for slew, capacitance and fanout.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design_helper
set_case_analysis 0 $test_ports
