# ============================================================================
# func.sdc : broken h2r_span constraints that ci-checks must reject
# ============================================================================

# A port name that matches nothing, and outputs left without a delay
create_clock -name clk_core -period 8.6296 [get_ports clk_core]
set_input_delay -clock clk_core -max 5.0 [get_ports {adc_word reg_request}]
