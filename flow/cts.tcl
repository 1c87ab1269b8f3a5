# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again here and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
