# port budgets count from the tree's mean arrival, which only exists now,
# so the constraints are read again before timing is repaired
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
