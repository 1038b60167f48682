// ============================================================================
// tx_timer.sv : transmit symbol timer and DAC clock phase
// ============================================================================

module tx_timer (
    input  logic clk_core,
    input  logic rst_n,
    output logic tx_sync,
    output logic dac_rise,
    output logic dac_fall,
    output logic dac_load
);

    // Symbol counter
    // A symbol is eight DAC clock periods of 28 cycles. The counter resets to
    // the last cycle of a symbol, so the first edge out of reset starts a
    // symbol and raises tx_sync.
    logic [4:0] phase_q;
    logic [2:0] period_q;
    logic [4:0] phase_next;
    logic [2:0] period_next;

    always_comb begin
        if (phase_q == 5'd27) begin
            phase_next  = 5'd0;
            period_next = period_q + 3'd1;
        end else begin
            phase_next  = phase_q + 5'd1;
            period_next = period_q;
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase_q  <= 5'd27;
            period_q <= 3'd7;
        end else begin
            phase_q  <= phase_next;
            period_q <= period_next;
        end
    end

    // Symbol pulse and DAC phase
    // The divider register in dac_tx is set after the cycle of dac_rise and
    // cleared after that of dac_fall, so the DAC clock is high for phases 8
    // to 21. dac_load covers the first DAC period of each half symbol, so of
    // the rising DAC clock edges only those at timer cycles 8 and 120 see it.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            tx_sync  <= 1'b0;
            dac_rise <= 1'b0;
            dac_fall <= 1'b0;
            dac_load <= 1'b0;
        end else begin
            tx_sync  <= (phase_next == 5'd0) && (period_next == 3'd0);
            dac_rise <= (phase_next == 5'd7);
            dac_fall <= (phase_next == 5'd21);
            dac_load <= (period_next[1:0] == 2'd0);
        end
    end

endmodule
