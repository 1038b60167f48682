# ============================================================================
# shift.sdc : h2r_span constraints, scan shift and capture
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tester drives clk_core at 50 ns in scan.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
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

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.100 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port has 10 ns each way against the test clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set test_inputs [get_ports {rst_n adc_sample[*] adc_valid adc_hold tx_sync reg_req reg_we reg_addr[*] reg_wdata[*] xs_data_in[*] xs_ok_in xs_req_in enable bist_mode scan_en scan_in}]
set test_outputs [all_outputs]

set_input_delay  {*}$outside -max 10.0 $test_inputs
set_input_delay  {*}$outside -min 0.0  $test_inputs
set_output_delay {*}$outside -max 10.0 $test_outputs
set_output_delay {*}$outside -min 0.0  $test_outputs
