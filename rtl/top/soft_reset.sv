// ============================================================================
// soft_reset.sv : register-driven soft reset with scan bypass
// ============================================================================

module soft_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    input  logic hold,
    output logic rst_out_n
);

    logic release_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_q <= 1'b0;
        end else begin
            release_q <= ~hold;
        end
    end

    // In scan mode rst_n is the pad reset, which ATPG controls directly
    assign rst_out_n = scan_mode ? rst_n : release_q;

endmodule
