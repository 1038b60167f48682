# ============================================================================
# shift_flow_exceptions.tcl : the top's flow exceptions in shift mode
# ============================================================================
# Shift is one test clock with no crossings; the flow adds only the hold
# margin into the spans of the functional mode (top_flow_exceptions.tcl).

# Hold into the spans, as in top_flow_exceptions.tcl
# The span's timing view gives each input a hold check of up to 1.72 ns at
# the slow corner, about the span's own clock insertion less its input
# path. Run 44's flat timing read -0.041 ns at u_span_b/adc_sample[7]
# where the top's sign-off on the views read +0.082 ns, 0.123 ns apart.
# The cause was not traced; 5% of that insertion, the late derate that
# flat timing gives a capture clock path, is of that size. The flow repairs
# hold into both spans with 0.13 ns more uncertainty than the constraints
# give (0.05 ns), so that flat timing holds too. This is a margin for the
# repair alone: sign-off reads the constraints.
set_clock_uncertainty -hold 0.18 [get_pins {u_span_a/clk_core u_span_b/clk_core}]
