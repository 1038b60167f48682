# ============================================================================
# power_level.tcl : typical-corner power of one level from its activity
# ============================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# The clocks are deleted once the port drivers and loads are set. With a
# clock defined, report_power toggles every pin of its network at the full
# rate and ignores the simulated activity, which would hide the gating that
# the idle and one-span modes rely on.
delete_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(POWER_SPEF) != ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER-PARASITICS spef"
} else {
  source $::env(POWER_SET_RC)
  estimate_parasitics -placement
  puts "POWER-PARASITICS estimated"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
puts "POWER-ACTIVITY-BEGIN"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
puts "POWER-ACTIVITY-END"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
puts "POWER-REPORT-BEGIN"
report_power -digits 6
puts "POWER-REPORT-END"

puts "POWER-DONE"
