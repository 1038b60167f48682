// ============================================================================
// multiply_24x12.sv : two-stage signed 24x12 multiplier
// ============================================================================

module multiply_24x12 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic signed [23:0] multiplicand,
    input  logic signed [11:0] multiplier,
    output logic signed [35:0] product
);

    // Stage 1: four 24x3 partial products
    // The three low digits of the multiplier are unsigned, so each is
    // extended by a zero; the top digit carries the sign. Four digits of
    // three bits keep the stage within the period at the slow corner, where
    // two 24x6 products took 8.5 ns (run 26).
    logic signed [27:0] partial_0;
    logic signed [27:0] partial_1;
    logic signed [27:0] partial_2;
    logic signed [26:0] partial_3;
    logic               stage2_load;

    always_ff @(posedge clk) begin
        if (load) begin
            partial_0 <= multiplicand * $signed({1'b0, multiplier[2:0]});
            partial_1 <= multiplicand * $signed({1'b0, multiplier[5:3]});
            partial_2 <= multiplicand * $signed({1'b0, multiplier[8:6]});
            partial_3 <= multiplicand * $signed(multiplier[11:9]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_load <= 1'b0;
        end else begin
            stage2_load <= load;
        end
    end

    // Stage 2: final sum
    always_ff @(posedge clk) begin
        if (stage2_load) begin
            product <= (36'(partial_3) <<< 9) + (36'(partial_2) <<< 6) + (36'(partial_1) <<< 3) + 36'(partial_0);
        end
    end

endmodule
