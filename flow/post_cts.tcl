# Constraints after the clock tree

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(PPF_SDC_FILE)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
