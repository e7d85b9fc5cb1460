# port budgets count from the tree's mean arrival, which only exists now,
# so the constraints are read again before timing is repaired
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
estimate_parasitics -placement

# Power recovery comes before the repair, so that hold is repaired on the
# slower cells and takes fewer buffers.
source $::env(PROJECT)/flow/common/power_recovery.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
