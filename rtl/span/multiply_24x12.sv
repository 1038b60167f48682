// ============================================================================
// multiply_24x12.sv : two-stage signed 24x12 multiplier
// ============================================================================

module multiply_24x12 #(
    parameter bit CARRY_SAVE = 1'b0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic signed [23:0] multiplicand,
    input  logic signed [11:0] multiplier,
    output logic signed [35:0] product
);

    logic stage2_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_load <= 1'b0;
        end else begin
            stage2_load <= load;
        end
    end

    generate
        if (CARRY_SAVE) begin : g_carry_save

            // Stage 1: Booth rows reduced to a sum and a carry vector
            // The rows and the 3:2 tree are written as XOR and majority, so
            // that synthesis keeps every carry-propagate adder in stage 2.
            logic [12:0] digits;
            logic [35:0] row [6];
            logic [35:0] negate;

            assign digits = {multiplier, 1'b0};

            always_comb begin
                negate = '0;
                for (int i = 0; i < 6; i++) begin
                    logic [2:0]  code;
                    logic        one;
                    logic        two;
                    logic        negative;
                    logic [24:0] magnitude;
                    code      = digits[2*i +: 3];
                    one       = code[1] ^ code[0];
                    two       = (code == 3'b011) || (code == 3'b100);
                    negative  = code[2] & ~(code[1] & code[0]);
                    magnitude = ({25{one}} & {multiplicand[23], multiplicand})
                              | ({25{two}} & {multiplicand, 1'b0});
                    row[i] = 36'($signed(magnitude ^ {25{negative}})) << (2 * i);
                    negate[2*i] = negative;
                end
            end

            // 3:2 tree, seven operands in four levels
            function automatic logic [71:0] compress(input logic [35:0] x,
                                                     input logic [35:0] y,
                                                     input logic [35:0] z);
                logic [35:0] sum;
                logic [35:0] carry;
                sum   = x ^ y ^ z;
                carry = ((x & y) | (x & z) | (y & z)) << 1;
                return {carry, sum};
            endfunction

            logic [35:0] sum_1a, carry_1a, sum_1b, carry_1b;
            logic [35:0] sum_2, carry_2;
            logic [35:0] sum_3, carry_3;
            logic [35:0] sum_4, carry_4;

            assign {carry_1a, sum_1a} = compress(row[0], row[1], row[2]);
            assign {carry_1b, sum_1b} = compress(row[3], row[4], row[5]);
            assign {carry_2, sum_2}   = compress(sum_1a, carry_1a, sum_1b);
            assign {carry_3, sum_3}   = compress(sum_2, carry_2, carry_1b);
            assign {carry_4, sum_4}   = compress(sum_3, carry_3, negate);

            logic [35:0] partial_sum;
            logic [35:0] partial_carry;

            always_ff @(posedge clk) begin
                if (load) begin
                    partial_sum   <= sum_4;
                    partial_carry <= carry_4;
                end
            end

            // Stage 2: final sum
            always_ff @(posedge clk) begin
                if (stage2_load) begin
                    product <= $signed(partial_sum + partial_carry);
                end
            end

        end else begin : g_split

            // Stage 1: two 24x6 partial products
            // The low half of the multiplier is unsigned, so it is extended
            // by a zero.
            logic signed [30:0] partial_low;
            logic signed [29:0] partial_high;

            always_ff @(posedge clk) begin
                if (load) begin
                    partial_low  <= multiplicand * $signed({1'b0, multiplier[5:0]});
                    partial_high <= multiplicand * $signed(multiplier[11:6]);
                end
            end

            // Stage 2: final sum
            always_ff @(posedge clk) begin
                if (stage2_load) begin
                    product <= (36'(partial_high) <<< 6) + 36'(partial_low);
                end
            end

        end
    endgenerate

endmodule
