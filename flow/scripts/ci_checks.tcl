# ============================================================================
# ci_checks.tcl : constraints, endpoints and supplies of one mode
# ============================================================================

foreach lib $::env(H2R_LIBS) {
  read_liberty $lib
}
read_db $::env(H2R_ODB)

# Constraints
# Every message between these markers counts as a constraint that matched
# nothing or could not be applied.
puts "H2R-SDC-BEGIN"
foreach sdc $::env(H2R_SDC) {
  if { [catch { read_sdc $sdc } message] } {
    puts "ERROR reading $sdc: $message"
  }
}
puts "H2R-SDC-END"

# Endpoints
puts "H2R-SETUP-BEGIN"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "H2R-SETUP-END"

# Supplies
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    puts "H2R-FAIL grid $net: $message"
  } else {
    puts "H2R-PASS grid $net"
  }
}
