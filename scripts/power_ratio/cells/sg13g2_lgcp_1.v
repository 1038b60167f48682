// ============================================================================
// sg13g2_lgcp_1.v : clock gate, functional model
// ============================================================================

module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE
);

    reg enable_q;

    // Transparent while CLK is low
    always @(CLK or GATE) begin
        if (!CLK) begin
            enable_q = GATE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule
