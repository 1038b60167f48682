# ============================================================================
# check_grid.tcl : supply nets in one piece after the grid
# ============================================================================

# Standard cells are not placed yet, so only fixed instances are held to it
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
