# ============================================================================
# write_views.tcl : span Liberty for one corner, and its LEF
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The functional constraints are read again in views form, in which the
# clock port has no driving cell: the timing model would otherwise count
# that cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(H2R_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
