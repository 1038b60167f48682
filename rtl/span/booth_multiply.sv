// ============================================================================
// booth_multiply.sv : signed radix-4 Booth multiplier
// ============================================================================

module booth_multiply #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int ROWS  = (B_WIDTH + 1) / 2;
    localparam int WIDTH = A_WIDTH + B_WIDTH;

    // Recoding
    logic [2*ROWS:0] digits;

    assign digits = {(2*ROWS)'(b), 1'b0};

    // Each row is +-a or +-2a. A negative row is inverted here and gets its
    // +1 in the final sum.
    logic [WIDTH-1:0] row    [ROWS];
    logic [WIDTH-1:0] carry_in;

    always_comb begin
        carry_in = '0;
        for (int i = 0; i < ROWS; i++) begin
            logic [2:0]       code;
            logic             negative;
            logic [A_WIDTH:0] magnitude;
            code     = digits[2*i +: 3];
            negative = code[2] & ~(code[1] & code[0]);
            case (code)
                3'b001, 3'b010, 3'b101, 3'b110: magnitude = (A_WIDTH+1)'(a);
                3'b011, 3'b100:                 magnitude = (A_WIDTH+1)'(a) << 1;
                default:                        magnitude = '0;
            endcase
            row[i] = WIDTH'($signed(magnitude ^ {(A_WIDTH+1){negative}})) << (2 * i);
            carry_in[2*i] = negative;
        end
    end

    // Sum
    always_comb begin
        product = $signed(carry_in);
        for (int i = 0; i < ROWS; i++) begin
            product = product + $signed(row[i]);
        end
    end

endmodule
