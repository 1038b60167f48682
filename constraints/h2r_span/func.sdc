# ============================================================================
# func.sdc : h2r_span constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.6296 [get_ports clk_core]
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
# Functional mode has scan off. Shift is timed in its own mode, with the
# port released. bist_mode is not held: it is a register of the top, written
# over the ring, and its change into and out of BIST is a real transition.
# Held at 0, its paths were timed nowhere and the span's views carried no
# arc for it, so the top passed hold on it while the flat timing of runs 38
# and 39 read -0.516 ns at u_span_ctrl.bist_accepted. The BIST mode still
# holds it at 1.
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free, so that the stitched chains get hold repair
# at the core clock. Sign-off holds it at 0 in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en only changes in shift, which sign-off times at 50 ns, so the
    # flow gives its fanout tree five core cycles instead of one. The scan_en
    # settling assertion of the scan shift and capture simulation (make
    # own-scan) fails any rising clock edge less than 5 x 8.6296 - 5.0 =
    # 38.148 ns after a change of scan_en.
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold  -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
# The span's timing views are written without a driver on the clock port,
# whose delay the model would add to every arc.
if {[info exists ::env(H2R_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.100 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every interface port is registered on both sides, and the wire between the
# span edge and the top's register crosses at most the center channel and one
# span width. The outside gets 5.0 ns of the 8.63 ns period.
# The outside's least delay is taken as zero in every mode, as in shift: the
# span then holds at its inputs whatever the top's wire, and the flow, which
# reads only this file, repairs the hold that shift needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# AFE side (adc_, dac_)
set_input_delay  {*}$outside -max 5.0 [get_ports {adc_sample[*] adc_valid adc_hold}]
set_input_delay  {*}$outside -min 0.0 [get_ports {adc_sample[*] adc_valid adc_hold}]
set_output_delay {*}$outside -max 5.0 [get_ports {dac_word[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_word[*]}]

# Register bus (reg_)
set_input_delay  {*}$outside -max 5.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata[*] reg_ack}]

# Span to span payload (xs_)
set_input_delay  {*}$outside -max 5.0 [get_ports {xs_data_in[*] xs_ok_in xs_req_in}]
set_input_delay  {*}$outside -min 0.0 [get_ports {xs_data_in[*] xs_ok_in xs_req_in}]
set_output_delay {*}$outside -max 5.0 [get_ports {xs_req_out xs_data_out[*] xs_ok_out}]
set_output_delay {*}$outside -min 0.0 [get_ports {xs_req_out xs_data_out[*] xs_ok_out}]

# Timer and control
set_input_delay  {*}$outside -max 5.0 [get_ports {tx_sync enable bist_mode}]
set_input_delay  {*}$outside -min 0.0 [get_ports {tx_sync enable bist_mode}]
set_output_delay {*}$outside -max 5.0 [get_ports {irq idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {irq idle}]

# Reset and scan
# rst_n comes from the top's clk_core reset synchronizer unregistered, so it
# leaves 5.6 ns for the span's own reset tree.
set_input_delay  {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay  {*}$outside -max 5.0 [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
