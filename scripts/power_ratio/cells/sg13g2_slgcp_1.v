// ============================================================================
// sg13g2_slgcp_1.v : clock gate with scan enable, functional model
// ============================================================================

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable_q;

    // Transparent while CLK is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_q = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule
