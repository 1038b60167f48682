# ============================================================================
# eco_antenna.tcl : antenna repair on the ECO's database, read afresh
# ============================================================================
# The ECO session's own check after its last route found no antenna fault
# on top run 39, while the same database read again showed one net at a
# ratio of 305.6 (h2r_pad_net_1112_tree_0_10126 on Metal2), and so did
# sign-off. This session reads the database as sign-off does, and repairs
# what it finds there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_ECO_IN) 5_route.sdc

set violations [check_antennas]
puts "eco_antenna: $violations nets over the antenna ratio as read"
if { $violations == 0 } {
  set clean [open $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT).clean w]
  close $clean
  exit
}

# Decaps are spacer cells, so they go with the fillers and come back before
# the route
remove_fillers
repair_antennas
if { [info exists ::env(H2R_DECAP_CELLS)] } {
  source $::env(H2R_ROOT)/flow/scripts/decaps.tcl
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_antenna_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "eco_antenna: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(H2R_ECO_OUT)
