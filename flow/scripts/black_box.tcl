# ============================================================================
# black_box.tcl : drop parameters from the span black boxes
# ============================================================================

# The front end writes the span's parameters on each black-box instance,
# which the timer's netlist reader rejects. Both instances keep the defaults.
setparam -unset ECHO_LANES -unset L t:h2r_span
