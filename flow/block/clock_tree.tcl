# After the clock tree

# Port delays now count from the tree's mean arrival, so the constraints are
# read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
