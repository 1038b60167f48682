// ============================================================================
// span_probe.sv : span datapath trace for the long data run
// ============================================================================

`timescale 1ns/1ps

// Bound into every h2r_span of the long-data build only. The sign-off bench
// never reaches inside the design, so this trace stays out of design.json.
module span_probe (
    input  logic        clk_core,
    input  logic [1:0]  mode,
    input  logic [7:0]  symbol_cycle_front,
    input  logic [7:0]  symbol_cycle_echo,
    input  logic        adapt_echo,
    input  logic        adapt_ffe,
    input  logic        adapt_dfe,
    input  logic [3:0]  mu_echo,
    input  logic [3:0]  mu_ffe,
    input  logic [3:0]  mu_dfe,
    input  logic [3:0]  loop_kp,
    input  logic [3:0]  loop_ki,
    input  logic [3:0]  rc_shift,
    input  logic        rcbuf_b_write,
    input  logic [15:0] rcbuf_b_wdata,
    input  logic [15:0] rc_sample,
    input  logic        rc_valid,
    input  logic        rc_fresh,
    input  logic [31:0] rc_freq,
    input  logic [31:0] rc_position,
    input  logic [31:0] rc_lag_error,
    input  logic [26:0] rc_offset,
    input  logic        rc_fresh_state,
    input  logic [15:0] ec_sample,
    input  logic        ec_valid,
    input  logic        ec_fresh,
    input  logic [11:0] tx_sample,
    input  logic        tx_sample_valid,
    input  logic [31:0] timing_freq,
    input  logic [15:0] ted_value,
    input  logic [15:0] ted_decision,
    input  logic        ted_valid,
    input  logic [16:0] slicer_error,
    input  logic        slicer_plausible,
    input  logic [2:0]  triplet,
    input  logic        triplet_valid,
    input  logic [2:0]  payload
);

    string  path;
    int     handle;
    longint cycle;
    logic [15:0] registers;
    logic [15:0] registers_last;
    logic        start_logged;

    // One file per span, named after the instance
    initial begin
        handle = 0;
        cycle  = 0;
        registers_last = '1;
        start_logged   = 1'b0;
        if ($value$plusargs("probe=%s", path)) begin
            path   = {path, ($sformatf("%m") == "h2r_tb.dut.u_span_a.u_probe") ? "_a.txt" : "_b.txt"};
            handle = $fopen(path, "w");
            if (handle == 0) begin
                $display("BENCH FAIL probe: cannot open %s", path);
            end else begin
                $fdisplay(handle, "# %m");
            end
        end
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // Sampled mid-cycle, so that the gated unit clocks have settled
    assign registers = {mu_echo, mu_ffe, mu_dfe, loop_kp};

    always @(negedge clk_core) begin
        if (handle != 0) begin
            if (symbol_cycle_front == 8'd0) begin
                $fdisplay(handle, "S %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, mode, adapt_echo,
                          adapt_ffe, adapt_dfe, $signed(timing_freq), rc_freq, loop_ki, rc_shift);
            end
            if (registers != registers_last) begin
                $fdisplay(handle, "M %0d %0d %0d %0d %0d %0d %0d", cycle, mu_echo, mu_ffe, mu_dfe,
                          loop_kp, loop_ki, rc_shift);
                registers_last <= registers;
            end
            if (symbol_cycle_echo == 8'd0 || symbol_cycle_echo == 8'd112) begin
                $fdisplay(handle, "P %0d %0d %0d %0d", cycle, symbol_cycle_echo, adapt_echo, mu_echo);
            end
            if (mode != 2'd0 && (symbol_cycle_front == 8'd2 || symbol_cycle_front == 8'd114)) begin
                $fdisplay(handle, "C %0d %0d %0d %0d %0d %0d", cycle, rc_position, $signed(rc_lag_error),
                          rc_freq, $signed(rc_offset), rc_fresh_state);
            end
            if (rcbuf_b_write && !start_logged) begin
                start_logged <= 1'b1;
                $fdisplay(handle, "A %0d %0d %0d", longint'($realtime * 1000.0), h2r_tb.u_adc_a.start_ps,
                          h2r_tb.u_adc_b.start_ps);
            end
            if (rcbuf_b_write) begin
                $fdisplay(handle, "W %0d %0d %0d %0d", cycle, symbol_cycle_front,
                          $signed(rcbuf_b_wdata), longint'($realtime * 1000.0));
            end
            if (rc_valid) begin
                $fdisplay(handle, "R %0d %0d %0d", cycle, $signed(rc_sample), rc_fresh);
            end
            if (ec_valid) begin
                $fdisplay(handle, "E %0d %0d %0d", cycle, $signed(ec_sample), ec_fresh);
            end
            if (tx_sample_valid && mode != 2'd0) begin
                $fdisplay(handle, "X %0d %0d", cycle, $signed(tx_sample));
            end
            if (ted_valid) begin
                $fdisplay(handle, "D %0d %0d %0d %0d %0d %0d", cycle, $signed(ted_value),
                          $signed(ted_decision), $signed(slicer_error), slicer_plausible, mode);
            end
            if (triplet_valid) begin
                $fdisplay(handle, "T %0d %0d %0d", cycle, triplet, payload);
            end
        end
    end

    final begin
        if (handle != 0) $fclose(handle);
    end

endmodule

bind h2r_span span_probe u_probe (
    .rc_position    (u_rate_conv.position),
    .rc_lag_error   (u_rate_conv.lag_error),
    .rc_offset      (u_rate_conv.offset),
    .rc_fresh_state (u_rate_conv.fresh),
    .*
);
