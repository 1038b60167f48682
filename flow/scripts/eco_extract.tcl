# ============================================================================
# eco_extract.tcl : wires of a routed database extracted for the ECO round
# ============================================================================
# Run through the flow's 'run' target with H2R_ECO_IN (database in
# RESULTS_DIR) and H2R_ECO_SPEF (SPEF written there). With H2R_ECO_LABEL set,
# it also gives the database's timing and electrical figures under that
# label, against the level's flow constraints (H2R_SDC).
#
# The extraction follows the kit's rules for this process
# (libs.tech/librelane/openrcx) with the cut resistances of the kit's layer
# table, as sign-off extracts; the platform's rules of the flow's own
# finishing stage and these rules give the same typical SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(H2R_ECO_IN) 5_route.sdc

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if { ![file exists $rules] } {
  error "eco_extract: no extraction rules at $rules"
}
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/$::env(H2R_ECO_SPEF)

# Wire capacitance at the slow and the fast corner: 12% above and below the
# typical extraction, as sign-off takes it (its SPEF of run 26 gives C_UNIT
# 1.12 PF at slow_1p08V_125C and 0.88 PF at fast_1p32V_m40C). Without it,
# the flow read run 26's worst path 0.53 ns better than sign-off.
proc h2r_corner_spef { typical corner scale } {
  set in [open $typical r]
  set out [open [file rootname $typical]_$corner.spef w]
  set changed 0
  while { [gets $in line] >= 0 } {
    if { !$changed && [regexp {^\*C_UNIT 1 PF$} $line] } {
      set line "*C_UNIT $scale PF"
      set changed 1
    }
    puts $out $line
  }
  close $in
  close $out
  if { !$changed } {
    error "eco_extract: no '*C_UNIT 1 PF' line in $typical"
  }
}
h2r_corner_spef $::env(RESULTS_DIR)/$::env(H2R_ECO_SPEF) slow 1.12
h2r_corner_spef $::env(RESULTS_DIR)/$::env(H2R_ECO_SPEF) fast 0.88

if { [info exists ::env(H2R_ECO_LABEL)] } {
  set ::clock_tree_built 1
  read_sdc $::env(H2R_SDC)
  set_propagated_clock [all_clocks]
  if { [info exists ::env(H2R_FLOW_EXCEPTIONS)] } {
    source $::env(H2R_FLOW_EXCEPTIONS)
  }
  set stem [file rootname $::env(RESULTS_DIR)/$::env(H2R_ECO_SPEF)]
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
  puts [format "eco: %s: setup %.3f ns (TNS %.2f), hold %.3f ns, slew %d, capacitance %d" \
    $::env(H2R_ECO_LABEL) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $::env(REPORTS_DIR)/5_4_eco_paths.rpt
}
