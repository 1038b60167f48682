# ============================================================================
# estimated_views.tcl : netlist and placement-estimated SPEF of a database
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(FLAT_SET_RC)

write_verilog $::env(FLAT_NETLIST_OUT)

# Wires are estimated from the placement, so these views are for stand-ins only
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)

puts "FLAT-VIEWS-DONE"
