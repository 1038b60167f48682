# ============================================================================
# black_box.tcl : drop parameters from the span black boxes
# ============================================================================

# The front end writes the span's parameters on each black-box instance,
# which the timer's netlist reader rejects; the front end also writes the
# span's local parameters (the BIST backgrounds). Both instances keep the
# defaults.
setparam -unset ECHO_LANES -unset L -unset BIST_BACKGROUND_0 -unset BIST_BACKGROUND_1 t:h2r_span
