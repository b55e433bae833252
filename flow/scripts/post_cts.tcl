# Timing repair after the clock tree, against port budgets that follow the built tree

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
