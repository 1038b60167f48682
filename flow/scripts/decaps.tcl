# ============================================================================
# decaps.tcl : decap cells in the free rows before detailed routing
# ============================================================================
# Placed before the router, which then keeps its Metal1 clear of them, with
# fill cells for the gaps that no decap fits.
# Placed after it, they break M1.b beside some neighbours. Under filler cells
# no front-end fill may go, so the top's free rows held the chip's GatPoly
# and Activ density below GFil.g and AFil.g2 (run 35).
filler_placement $::env(H2R_DECAP_CELLS)
global_connect
check_placement -verbose
