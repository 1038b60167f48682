# ============================================================================
# shift.sdc : h2r_top constraints, scan shift and capture
# ============================================================================

# ----------------------------------------------------------------------------
# Test clocks
# ----------------------------------------------------------------------------
# The tester drives all three clock pads from one 50 ns source, so they are
# one clock here and every path between their domains is timed.
create_clock -name clk_core -period 50.0 [get_ports {clk_core clk_conv clk_ring}]

# The DAC dividers are bypassed by their test-mode clock mux, so the forwarded
# clocks are clk_core itself.
create_generated_clock -name clk_dac_a_pin -source [get_ports clk_core] -divide_by 1 \
  [get_ports dac_a_clk]
create_generated_clock -name clk_dac_b_pin -source [get_ports clk_core] -divide_by 1 \
  [get_ports dac_b_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en stays free, so that shift and capture cycles are both timed.
set_case_analysis 1 [get_ports scan_mode]

# rst_n reaches the flops directly in scan mode and is held by the tester
# around every capture, so it only has to arrive within a test period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester changes rst_n only between clock pulses, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Board environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, at the pads
# ----------------------------------------------------------------------------
# Every port has 10 ns each way against the test clock.
set core_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  -clock clk_core -max 10.0 $core_inputs
set_input_delay  -clock clk_core -min 0.0  $core_inputs
set_output_delay -clock clk_core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0  [get_ports {scan_out[*]}]

set adc_ports [get_ports {adc_a_data[*] adc_a_frame adc_b_data[*] adc_b_frame}]
set_input_delay -clock clk_core -max 10.0 $adc_ports
set_input_delay -clock clk_core -min 0.0  $adc_ports

set_output_delay -clock clk_dac_a_pin -max 10.0 [get_ports {dac_a_data[*] dac_a_frame}]
set_output_delay -clock clk_dac_a_pin -min 0.0  [get_ports {dac_a_data[*] dac_a_frame}]
set_output_delay -clock clk_dac_b_pin -max 10.0 [get_ports {dac_b_data[*] dac_b_frame}]
set_output_delay -clock clk_dac_b_pin -min 0.0  [get_ports {dac_b_data[*] dac_b_frame}]

set ring_inputs  [get_ports {ring_in_data ring_in_frame}]
set ring_outputs [get_ports {ring_out_data ring_out_frame ring_irq}]
set_input_delay  -clock clk_core -max 10.0 $ring_inputs
set_input_delay  -clock clk_core -min 0.0  $ring_inputs
set_output_delay -clock clk_core -max 10.0 $ring_outputs
set_output_delay -clock clk_core -min 0.0  $ring_outputs
