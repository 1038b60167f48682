# ============================================================================
# bist.sdc : h2r_top constraints, memory BIST mode
# ============================================================================

# ----------------------------------------------------------------------------
# Pad clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.6296 [get_ports clk_core]
create_clock -name clk_conv -period 61.035 [get_ports clk_conv]
create_clock -name clk_ring -period 80.0   [get_ports clk_ring]

# ----------------------------------------------------------------------------
# DAC clocks
# ----------------------------------------------------------------------------
# Each divide-by-28 is declared on the test-mode clock mux after the divider
# register, because the tree builder crashes on a clock declared on the
# register's own output.
create_generated_clock -name clk_dac_a -source [get_ports clk_core] -divide_by 28 \
  [get_pins {u_dac_a.u_clock_mux.u_mux/X}]
create_generated_clock -name clk_dac_b -source [get_ports clk_core] -divide_by 28 \
  [get_pins {u_dac_b.u_clock_mux.u_mux/X}]

# Forwarded to the AFEs, and the reference of the DAC data at the pads
create_generated_clock -name clk_dac_a_pin -source [get_pins {u_dac_a.u_clock_mux.u_mux/X}] -divide_by 1 \
  [get_ports dac_a_clk]
create_generated_clock -name clk_dac_b_pin -source [get_pins {u_dac_b.u_clock_mux.u_mux/X}] -divide_by 1 \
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
# BIST mode is the functional setup with the chip's BIST mode register bits
# and both spans' bist_mode pins held at 1.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {u_chip_regs.bist_mode*/Q}]
set_case_analysis 1 [get_pins {u_span_a/bist_mode u_span_b/bist_mode}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The three pad clocks are asynchronous. Each crossing below is a
# synchronizer or data held until a synchronized toggle is seen, so it must
# arrive within one period of the receiving clock, and hold across it has no
# meaning.

# ADC samples and toggles into clk_core
set_max_delay 8.6 -ignore_clock_latency -from [get_clocks clk_conv] -to [get_clocks clk_core]
# ADC crossing, no hold across asynchronous clocks
set_false_path -hold -from [get_clocks clk_conv] -to [get_clocks clk_core]

# Ring requests and frames into clk_core
set_max_delay 8.6 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring request crossing, no hold across asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Ring responses and interrupts into clk_ring
set_max_delay 8.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring response crossing, no hold across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ADC receiver soft resets into the clk_conv synchronizers
set_max_delay 8.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_conv]
# ADC reset crossing, no hold across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_conv]

# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, so it only has to reach every first stage within a core period.
set_max_delay 8.6 -ignore_clock_latency -from [get_ports rst_n]
# Reset assertion is asynchronous, so it has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Board environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# AFE ports, at the pads
# ----------------------------------------------------------------------------
set adc_ports [get_ports {adc_a_data[*] adc_a_frame adc_b_data[*] adc_b_frame}]
set_input_delay -clock clk_conv -max 24.0 $adc_ports
set_input_delay -clock clk_conv -min 0.0  $adc_ports

# DAC data launches on the falling edge of the divided clock and is sampled by
# the AFE on the rising edge of the forwarded clock, 100 ns before it.
set_output_delay -clock clk_dac_a_pin -max 100.0 [get_ports {dac_a_data[*] dac_a_frame}]
set_output_delay -clock clk_dac_a_pin -min 0.0   [get_ports {dac_a_data[*] dac_a_frame}]
set_output_delay -clock clk_dac_b_pin -max 100.0 [get_ports {dac_b_data[*] dac_b_frame}]
set_output_delay -clock clk_dac_b_pin -min 0.0   [get_ports {dac_b_data[*] dac_b_frame}]

# ----------------------------------------------------------------------------
# Register ring, at the pads
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_data ring_in_frame}]
set ring_outputs [get_ports {ring_out_data ring_out_frame ring_irq}]
set_input_delay  -clock clk_ring -max 40.0 $ring_inputs
set_input_delay  -clock clk_ring -min 0.0  $ring_inputs
set_output_delay -clock clk_ring -max 40.0 $ring_outputs
set_output_delay -clock clk_ring -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports, at the pads
# ----------------------------------------------------------------------------
# scan_in is only sampled while scan_en is 1, which this mode does not time,
# but its 10 ns budget exceeds a core period. Setup from it is left to the
# shift mode, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The lockup latches that scan insertion adds between clock domains feed only
# scan data inputs of another domain, which the timer checks even with
# scan_en at 0. They are bounded like the other crossings, and the shift
# mode times them against the one test clock.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
    set_max_delay 8.6 -ignore_clock_latency -from $scan_lockups
    # Lockup crossing, no hold across asynchronous clocks
    set_false_path -hold -from $scan_lockups
}

set_input_delay  -clock clk_core -max 10.0 [get_ports {scan_en scan_in[*]}]
set_input_delay  -clock clk_core -min 0.0  [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk_core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0  [get_ports {scan_out[*]}]
