# ============================================================================
# handoff_netlists.tcl : final netlists with and without supply pins
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Signal netlist as the flow's finishing stage writes it
write_verilog -remove_cells [find_physical_only_masters] $::env(H2R_NETLIST)

# The supply netlist keeps fillers, taps and pad ring cells for LVS
write_verilog -include_pwr_gnd $::env(H2R_NETLIST_PG)
