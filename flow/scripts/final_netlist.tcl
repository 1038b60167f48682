# ============================================================================
# final_netlist.tcl : final netlist that keeps the antenna diodes
# ============================================================================

# The finishing stage leaves every physical-only cell out of 6_final.v, the
# antenna diodes with them, while its SPEF still runs through the diodes'
# pins. STA drops each resistor that meets a missing pin, and a load beyond
# a diode then reads without parasitics. The netlist is written again here
# with the diodes in it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set removed {}
set kept {}
foreach name [find_physical_only_masters] {
  if { [[[ord::get_db] findMaster $name] getType] eq "CORE_ANTENNACELL" } {
    lappend kept $name
  } else {
    lappend removed $name
  }
}
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $removed
puts "final_netlist: kept [join $kept {, }]; left out [llength $removed] physical-only masters"
