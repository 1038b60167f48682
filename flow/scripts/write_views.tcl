# ============================================================================
# write_views.tcl : span Liberty for one corner, and its LEF
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(H2R_VIEW_STAGE)
load_design $stage.odb $stage.sdc

# The functional constraints are read again in views form, in which the
# clock port has no driving cell: the timing model would otherwise count
# that cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(H2R_SDC)
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
