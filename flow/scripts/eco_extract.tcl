# ============================================================================
# eco_extract.tcl : routed wires extracted for the ECO round
# ============================================================================
# Run through the flow's 'run' target with H2R_ECO_IN (database in
# RESULTS_DIR) and H2R_ECO_SPEF (SPEF written there).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_ECO_IN) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(H2R_ECO_SPEF)
