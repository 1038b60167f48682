// ============================================================================
// sram_2p.sv : two-port SRAM wrapper with registered read data
// ============================================================================

module sram_2p #(
    parameter int DEPTH      = 256,
    parameter int WIDTH      = 32,
    parameter int ADDR_WIDTH = $clog2(DEPTH),
    // March backgrounds, the low WIDTH bits of the BIST engine's
    parameter logic [WIDTH-1:0] BIST_BACKGROUND_0 = '0,
    parameter logic [WIDTH-1:0] BIST_BACKGROUND_1 = '0
) (
    input  logic                  clk,
    input  logic                  test_enable,

    // port A
    input  logic                  a_read,
    input  logic                  a_write,
    input  logic [ADDR_WIDTH-1:0] a_addr,
    input  logic [WIDTH-1:0]      a_wdata,
    output logic [WIDTH-1:0]      a_rdata,

    // port B
    input  logic                  b_read,
    input  logic                  b_write,
    input  logic [ADDR_WIDTH-1:0] b_addr,
    input  logic [WIDTH-1:0]      b_wdata,
    output logic [WIDTH-1:0]      b_rdata,

    // BIST ports
    input  logic                  bist_en,
    input  logic                  bist_a_read,
    input  logic                  bist_a_write,
    input  logic [ADDR_WIDTH-1:0] bist_a_addr,
    input  logic [WIDTH-1:0]      bist_a_wdata,
    input  logic                  bist_b_read,
    input  logic                  bist_b_write,
    input  logic [ADDR_WIDTH-1:0] bist_b_addr,
    input  logic [WIDTH-1:0]      bist_b_wdata,

    // BIST compare beside the SRAM: port B's data (else port A's), the
    // background and the inverted bit of the read two cycles earlier
    input  logic                  bist_compare_port,
    input  logic                  bist_compare_background,
    input  logic                  bist_compare_bit,
    output logic                  bist_mismatch
);

    // Macro clock
    // CLK and BIST_CLK share one gated net, open for any access and
    // throughout BIST mode.
    logic macro_clk;
    logic any_access;

    assign any_access = a_read | a_write | b_read | b_write
                      | bist_a_read | bist_a_write | bist_b_read | bist_b_write;

    clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (any_access | bist_en),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    // Macro
    logic [WIDTH-1:0] a_dout;
    logic [WIDTH-1:0] b_dout;
    logic             a_men;
    logic             b_men;
    logic             bist_a_men;
    logic             bist_b_men;

    assign a_men      = a_read | a_write;
    assign b_men      = b_read | b_write;
    assign bist_a_men = bist_a_read | bist_a_write;
    assign bist_b_men = bist_b_read | bist_b_write;

    generate
        if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
            RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
                .A_CLK       (macro_clk),
                .A_MEN       (a_men),
                .A_WEN       (a_write),
                .A_REN       (a_read),
                .A_ADDR      (a_addr),
                .A_DIN       (a_wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (macro_clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_a_men),
                .A_BIST_WEN  (bist_a_write),
                .A_BIST_REN  (bist_a_read),
                .A_BIST_ADDR (bist_a_addr),
                .A_BIST_DIN  (bist_a_wdata),
                .A_BIST_BM   ({WIDTH{1'b1}}),
                .B_CLK       (macro_clk),
                .B_MEN       (b_men),
                .B_WEN       (b_write),
                .B_REN       (b_read),
                .B_ADDR      (b_addr),
                .B_DIN       (b_wdata),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        ({WIDTH{1'b1}}),
                .B_BIST_CLK  (macro_clk),
                .B_BIST_EN   (bist_en),
                .B_BIST_MEN  (bist_b_men),
                .B_BIST_WEN  (bist_b_write),
                .B_BIST_REN  (bist_b_read),
                .B_BIST_ADDR (bist_b_addr),
                .B_BIST_DIN  (bist_b_wdata),
                .B_BIST_BM   ({WIDTH{1'b1}})
            );
        end else if (DEPTH == 512 && WIDTH == 32) begin : g_512x32
            RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
                .A_CLK       (macro_clk),
                .A_MEN       (a_men),
                .A_WEN       (a_write),
                .A_REN       (a_read),
                .A_ADDR      (a_addr),
                .A_DIN       (a_wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (macro_clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_a_men),
                .A_BIST_WEN  (bist_a_write),
                .A_BIST_REN  (bist_a_read),
                .A_BIST_ADDR (bist_a_addr),
                .A_BIST_DIN  (bist_a_wdata),
                .A_BIST_BM   ({WIDTH{1'b1}}),
                .B_CLK       (macro_clk),
                .B_MEN       (b_men),
                .B_WEN       (b_write),
                .B_REN       (b_read),
                .B_ADDR      (b_addr),
                .B_DIN       (b_wdata),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        ({WIDTH{1'b1}}),
                .B_BIST_CLK  (macro_clk),
                .B_BIST_EN   (bist_en),
                .B_BIST_MEN  (bist_b_men),
                .B_BIST_WEN  (bist_b_write),
                .B_BIST_REN  (bist_b_read),
                .B_BIST_ADDR (bist_b_addr),
                .B_BIST_DIN  (bist_b_wdata),
                .B_BIST_BM   ({WIDTH{1'b1}})
            );
        end else begin : g_256x16
            RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
                .A_CLK       (macro_clk),
                .A_MEN       (a_men),
                .A_WEN       (a_write),
                .A_REN       (a_read),
                .A_ADDR      (a_addr),
                .A_DIN       (a_wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (macro_clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_a_men),
                .A_BIST_WEN  (bist_a_write),
                .A_BIST_REN  (bist_a_read),
                .A_BIST_ADDR (bist_a_addr),
                .A_BIST_DIN  (bist_a_wdata),
                .A_BIST_BM   ({WIDTH{1'b1}}),
                .B_CLK       (macro_clk),
                .B_MEN       (b_men),
                .B_WEN       (b_write),
                .B_REN       (b_read),
                .B_ADDR      (b_addr),
                .B_DIN       (b_wdata),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        ({WIDTH{1'b1}}),
                .B_BIST_CLK  (macro_clk),
                .B_BIST_EN   (bist_en),
                .B_BIST_MEN  (bist_b_men),
                .B_BIST_WEN  (bist_b_write),
                .B_BIST_REN  (bist_b_read),
                .B_BIST_ADDR (bist_b_addr),
                .B_BIST_DIN  (bist_b_wdata),
                .B_BIST_BM   ({WIDTH{1'b1}})
            );
        end
    endgenerate

    // Read data registers at the pin edge
    // A read issued in cycle k returns its word from cycle k+2.
    logic a_read_q;
    logic b_read_q;

    always_ff @(posedge clk) begin
        a_read_q <= a_read | bist_a_read;
        b_read_q <= b_read | bist_b_read;
    end

    always_ff @(posedge clk) begin
        if (a_read_q) begin
            a_rdata <= a_dout;
        end
        if (b_read_q) begin
            b_rdata <= b_dout;
        end
    end

    // BIST compare
    // The read data is compared here and only the result leaves, so that no
    // read data has to cross the SRAM column to span_bist. The result is
    // used only in the cycle after a BIST read has returned, so it has no
    // reset.
    // The engine's three control bits are registered here, so that only they
    // cross the SRAM column, and the expected word is formed from them.
    logic             bist_check_b;
    logic             bist_background;
    logic             bist_bit;
    logic [WIDTH-1:0] bist_expect;

    always_ff @(posedge clk) begin
        if (bist_en) begin
            bist_check_b    <= bist_compare_port;
            bist_background <= bist_compare_background;
            bist_bit        <= bist_compare_bit;
        end
    end

    assign bist_expect = (bist_background ? BIST_BACKGROUND_1 : BIST_BACKGROUND_0) ^ {WIDTH{bist_bit}};

    always_ff @(posedge clk) begin
        if (bist_en) begin
            bist_mismatch <= (bist_check_b ? b_rdata : a_rdata) != bist_expect;
        end
    end

    // BIST_EN rule of the macro datasheet
    // No access is allowed in the cycle before, at or after a BIST_EN change.
    logic bist_en_q;
    logic bist_en_qq;
    logic any_access_q;

    always_ff @(posedge clk) begin
        bist_en_q    <= bist_en;
        bist_en_qq   <= bist_en_q;
        any_access_q <= any_access;
    end

    always_ff @(posedge clk) begin
        if (bist_en != bist_en_q || bist_en_q != bist_en_qq) begin
            assert (!any_access && !any_access_q)
                else $error("sram_2p: access next to a BIST_EN change");
        end
    end

endmodule
