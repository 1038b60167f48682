// ============================================================================
// descrambler.sv : self-synchronizing payload descrambler, x^23 + x^18 + 1
// ============================================================================

module descrambler (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       enable,
    input  logic [2:0] scrambled,
    input  logic       scrambled_valid,
    output logic [2:0] payload
);

    // Received line bits, most recent in bit 0
    logic [22:0] history;
    logic [22:0] history_1;
    logic [22:0] history_2;
    logic [22:0] history_3;

    // Bit b2 is the earliest of a triplet
    assign payload[2] = scrambled[2] ^ history[17] ^ history[22];
    assign history_1  = {history[21:0], scrambled[2]};

    assign payload[1] = scrambled[1] ^ history_1[17] ^ history_1[22];
    assign history_2  = {history_1[21:0], scrambled[1]};

    assign payload[0] = scrambled[0] ^ history_2[17] ^ history_2[22];
    assign history_3  = {history_2[21:0], scrambled[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 23'd0;
        end else if (enable && scrambled_valid) begin
            history <= history_3;
        end
    end

endmodule
