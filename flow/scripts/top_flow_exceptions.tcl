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
