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
# Hold into the DAC domains is repaired by the flow. Run 26's top left it to
# sign-off, which then read -3.62 ns at the fast corner (u_tx_timer.dac_load
# to u_dac_b.word_q), because the generated DAC clocks arrive late behind
# their divider.
