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

    // Stage 1: two 24x6 partial products
    // The low half of the multiplier is unsigned, so it is extended by a zero.
    logic signed [30:0] partial_low;
    logic signed [29:0] partial_high;
    logic               stage2_load;

    always_ff @(posedge clk) begin
        if (load) begin
            partial_low  <= multiplicand * $signed({1'b0, multiplier[5:0]});
            partial_high <= multiplicand * $signed(multiplier[11:6]);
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
            product <= (36'(partial_high) <<< 6) + 36'(partial_low);
        end
    end

endmodule
