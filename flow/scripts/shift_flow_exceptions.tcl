# ============================================================================
# shift_flow_exceptions.tcl : the top's flow exceptions in shift mode
# ============================================================================
# Shift is one test clock with no crossings, so the flow adds nothing to
# the shift constraints.
