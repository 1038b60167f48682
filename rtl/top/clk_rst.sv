// ============================================================================
// clk_rst.sv : reset synchronizers, span resets and span clock gates
// ============================================================================

module clk_rst (
    input  logic       clk_core,
    input  logic       clk_conv,
    input  logic       clk_ring,
    input  logic       clk_dac_a,
    input  logic       clk_dac_b,
    input  logic       rst_n,
    input  logic       scan_mode,
    input  logic       scan_en,

    // span control
    input  logic [1:0] span_enable,
    input  logic [1:0] span_reset,
    input  logic [1:0] span_idle,

    // domain resets
    output logic       core_rst_n,
    output logic       conv_rst_n,
    output logic       ring_rst_n,
    output logic       dac_a_rst_n,
    output logic       dac_b_rst_n,

    // span clocks and resets
    output logic       span_a_clk,
    output logic       span_b_clk,
    output logic       span_a_rst_n,
    output logic       span_b_rst_n
);

    // ========================================================================
    // Domain reset synchronizers
    // ========================================================================
    reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_conv_reset (
        .clk        (clk_conv),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (conv_rst_n)
    );

    reset_sync u_ring_reset (
        .clk        (clk_ring),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (ring_rst_n)
    );

    reset_sync u_dac_a_reset (
        .clk        (clk_dac_a),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (dac_a_rst_n)
    );

    reset_sync u_dac_b_reset (
        .clk        (clk_dac_b),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (dac_b_rst_n)
    );

    // ========================================================================
    // Span resets
    // ========================================================================
    soft_reset u_span_a_reset (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .hold      (span_reset[0]),
        .rst_out_n (span_a_rst_n)
    );

    soft_reset u_span_b_reset (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .hold      (span_reset[1]),
        .rst_out_n (span_b_rst_n)
    );

    // ========================================================================
    // Span clock gates
    // ========================================================================
    // The gate enables are free-running registers on the ungated clock. A
    // gate closes only once the span is disabled and reports idle, and it is
    // open through reset so that the span can reach idle on its own.
    logic [1:0] gate_open_q;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gate_open_q <= 2'b11;
        end else begin
            gate_open_q <= span_enable | ~span_idle;
        end
    end

    clock_gate u_span_a_gate (
        .clk         (clk_core),
        .enable      (gate_open_q[0]),
        .test_enable (scan_en),
        .gated_clk   (span_a_clk)
    );

    clock_gate u_span_b_gate (
        .clk         (clk_core),
        .enable      (gate_open_q[1]),
        .test_enable (scan_en),
        .gated_clk   (span_b_clk)
    );

endmodule
