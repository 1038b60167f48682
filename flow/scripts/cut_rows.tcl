# ============================================================================
# cut_rows.tcl : rows cut around macros with their halo
# ============================================================================

set halo $::env(MACRO_ROW_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
