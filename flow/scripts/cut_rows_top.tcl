# ============================================================================
# cut_rows_top.tcl : the top's rows cut around the spans, with a halo of
#                    MACRO_ROW_HALO beside them and H2R_ROW_HALO_Y above and
#                    below them
# ============================================================================
# Nets between the centre channel and a span's AFE strip (scan, reset) go
# round the span through the gaps above and below it, 11.34 um high each
# with the span of run 56. With the halo of 10 um on all sides, the gap
# above kept no row, and run 55's global-route repair put two wire buffers
# of a scan net there that detailed placement could not legalize
# (DPL-0036). With 5 um each gap kept one row, in which the antenna join
# stage of run 56 could put a diode only beside its load, where the router
# joined it above Metal2 (_1055_ on span_b_scan_out). A halo of 3 um leaves
# two rows in each gap, 3.78 um clear of the span; the plan's placement
# blockages around the spans keep the same 3 um there (HALO_Y in
# flow/floorplan/top_plan.py).
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(H2R_ROW_HALO_Y)
