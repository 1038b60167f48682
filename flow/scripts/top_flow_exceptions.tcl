# ============================================================================
# top_flow_exceptions.tcl : the top's timing exceptions for the flow only
# ============================================================================
# Sourced after the constraints by the repair after the clock tree and by
# the ECO round. Sign-off does not read this file.

# The kit's scan flops check their scan data pin whatever the scan enable.
# Where a chain crosses from the core clock into the converter or ring
# domain, that check is not a functional path: shift is timed in its own
# mode, with one scan clock, so the flow does not repair it here. The DAC
# domains are left in: their clocks come from clk_core's tree at its
# registers' arrival, sign-off checks their scan data pins in every mode,
# and the flow repairs hold into them.
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_clocks {clk_conv clk_ring}] -through [get_pins -hierarchical */SCD]
set_false_path -setup -from [get_clocks clk_core] \
  -to [get_clocks {clk_conv clk_ring}] -through [get_pins -hierarchical */SCD]

# Hold into the spans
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
