// ============================================================================
// dac_tx.sv : DAC clock divider and nibble serializer
// ============================================================================

module dac_tx (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        dac_rst_n,
    input  logic        scan_mode,
    input  logic        dac_rise,
    input  logic        dac_fall,
    input  logic        dac_load,
    input  logic [15:0] dac_word,
    output logic        clk_dac,
    output logic [3:0]  dac_data,
    output logic        dac_frame
);

    // Clock divider
    // The divider register is the source of the generated DAC clock, one per
    // DAC beside its pads. It holds its own state between the strobes, which
    // also keeps synthesis from merging the two dividers. Scan mode selects
    // clk_core instead, so no divided clock exists in scan.
    logic divider_q;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            divider_q <= 1'b0;
        end else begin
            divider_q <= dac_rise | (divider_q & ~dac_fall);
        end
    end

    clock_mux u_clock_mux (
        .clk_func    (divider_q),
        .clk_test    (clk_core),
        .select_test (scan_mode),
        .clk_out     (clk_dac)
    );

    // Word load and nibble shift
    // dac_word and dac_load come from clk_core registers and are stable
    // around the DAC clock edges that sample them.
    logic [15:0] word_q;
    logic        first_q;

    always_ff @(posedge clk_dac or negedge dac_rst_n) begin
        if (!dac_rst_n) begin
            word_q  <= 16'd0;
            first_q <= 1'b0;
        end else if (dac_load) begin
            word_q  <= dac_word;
            first_q <= 1'b1;
        end else begin
            word_q  <= {word_q[11:0], 4'd0};
            first_q <= 1'b0;
        end
    end

    // Output registers, falling edge
    always_ff @(negedge clk_dac or negedge dac_rst_n) begin
        if (!dac_rst_n) begin
            dac_data  <= 4'd0;
            dac_frame <= 1'b0;
        end else begin
            dac_data  <= word_q[15:12];
            dac_frame <= first_q;
        end
    end

endmodule
