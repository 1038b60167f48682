# ============================================================================
# post_global_place_top.tcl : AFE units into their strips, then scan
# ============================================================================
source $::env(H2R_TOP_STRIPS)
source $::env(H2R_ROOT)/flow/scripts/scan_stitch_top.tcl
