# ============================================================================
# cut_rows_top.tcl : the top's rows cut around the spans, with a halo of
#                    MACRO_ROW_HALO beside them and H2R_ROW_HALO_Y above and
#                    below them
# ============================================================================
# Nets between the centre channel and a span's AFE strip (scan, reset) go
# round the span through the gaps above and below it, 11.34 and 15.12 um
# high. With the halo of 10 um on all sides, the gap above kept no row, and
# run 55's global-route repair put two wire buffers of a scan net there that
# detailed placement could not legalize (DPL-0036, wire737 and wire745 at y
# = 2,532.6 um). A halo of 5 um above and below leaves one row in the gap
# above and two below; the plan's placement blockages around the spans keep
# the same 5 um there (HALO_Y in flow/floorplan/top_plan.py).
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(H2R_ROW_HALO_Y)
