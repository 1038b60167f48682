# ============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# at_mean_arrival picks its reference register once the tree exists, so the
# constraints are read again before timing repair. Reading them makes the
# clocks ideal again, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(H2R_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Paths as the tree left them, for triage
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_pre_repair_paths.rpt

# Repair must keep every register
set registers_before [llength [all_registers]]
repair_timing_helper
detailed_placement
check_placement -verbose
set registers_after [llength [all_registers]]
if { $registers_after != $registers_before } {
  error "post_cts: repair changed the register count from $registers_before to $registers_after"
}
