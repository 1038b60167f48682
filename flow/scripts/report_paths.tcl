# ============================================================================
# report_paths.tcl : worst setup paths of a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_STAGE).odb $::env(H2R_STAGE_SDC).sdc
if { [string index $::env(H2R_STAGE) 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count $::env(H2R_PATHS) \
  -endpoint_path_count 1 -fields {fanout} -format full > $::env(H2R_REPORT)
