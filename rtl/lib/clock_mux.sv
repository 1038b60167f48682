// ============================================================================
// clock_mux.sv : test-mode clock multiplexer
// ============================================================================

module clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select_test,
    output logic clk_out
);

    // The constraints name the output pin u_mux/X, so the cell keeps this name
    sg13g2_mux2_1 u_mux (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select_test),
        .X  (clk_out)
    );

endmodule
