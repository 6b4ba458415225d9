# Port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree exists, and setup and hold are repaired against them.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
repair_timing_helper
detailed_placement
