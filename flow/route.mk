# ============================================================================
# route.mk : detailed routing and finishing settings, both levels
# ============================================================================

# Decap cells break the Metal1 spacing rule M1.b beside some neighbours
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
