# ============================================================================
# instance_power.tcl : typical-corner power of every span instance
# ============================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# The clocks go, as in power_level.tcl, so that the gated clock nets keep
# their simulated activity.
delete_clock [all_clocks]

read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6
report_power -instances [get_cells *] -digits 9
puts UNIT-POWER-DONE
