# ============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# at_mean_arrival picks its reference register once the tree exists, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(H2R_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
