# ============================================================================
# top_flow_exceptions.tcl : the top's timing exceptions for the flow only
# ============================================================================
# Sourced after the constraints by the repair after the clock tree and by
# the ECO round. Sign-off does not read this file.

# The kit's scan flops check their scan data pin whatever the scan enable.
# Where a chain crosses from the core clock into the DAC, converter or ring
# domain, that check is not a functional path: shift is timed in its own
# mode, with one scan clock, so the flow does not repair it here.
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_clocks {clk_dac_a clk_dac_b clk_conv clk_ring}] -through [get_pins -hierarchical */SCD]
set_false_path -setup -from [get_clocks clk_core] \
  -to [get_clocks {clk_dac_a clk_dac_b clk_conv clk_ring}] -through [get_pins -hierarchical */SCD]
# With the slow and the fast corner loaded in one session, the DAC clocks,
# which are generated behind a register, get the slow corner's latency at
# the fast corner too, so hold into the DAC domains reads several ns worse
# than it is. Sign-off times one corner at a time; the flow leaves these
# holds to it.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_dac_a clk_dac_b}]
