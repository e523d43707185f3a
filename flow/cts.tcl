# Timing repair behind the clock tree
# The constraints are read again with the tree built, so that port budgets
# count from the propagated clock, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
