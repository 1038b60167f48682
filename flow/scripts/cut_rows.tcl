# ============================================================================
# cut_rows.tcl : rows cut around macros with their halo
# ============================================================================

set halo $::env(MACRO_ROW_HALO)
set halo_x $halo
if { [info exists ::env(MACRO_ROW_HALO_X)] } {
  set halo_x $::env(MACRO_ROW_HALO_X)
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo
