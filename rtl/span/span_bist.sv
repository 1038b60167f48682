// ============================================================================
// span_bist.sv : March C- engine and SRAM clear for the span
// ============================================================================

module span_bist #(
    parameter logic [31:0] BACKGROUND_0 = 32'h0000_0000,
    parameter logic [31:0] BACKGROUND_1 = 32'h5555_5555
) (
    input  logic        clk,
    input  logic        rst_n,

    // control
    input  logic        bist_start,
    output logic        init_done,
    output logic        bist_running,
    output logic        bist_done,
    output logic        bist_finished,
    output logic [4:0]  bist_result,

    // BIST ports, bit order u_tap[0], u_tap[1], u_hist, u_eq, u_rcbuf
    output logic        bist_en,
    output logic [4:0]  bist_a_read,
    output logic [4:0]  bist_a_write,
    output logic [8:0]  bist_a_addr,
    output logic [31:0] bist_a_wdata,
    output logic [4:0]  bist_b_read,
    output logic [4:0]  bist_b_write,
    output logic [8:0]  bist_b_addr,
    output logic [31:0] bist_b_wdata,

    // compare in the SRAM wrappers, which form the expected word from
    // these three bits one cycle later
    output logic        bist_compare_port,
    output logic        bist_compare_background,
    output logic        bist_compare_bit,
    input  logic [4:0]  bist_mismatch
);

    // ========================================================================
    // Constants
    // ========================================================================
    localparam logic [4:0]  SRAM_HIST     = 5'b00100;
    localparam logic [4:0]  SRAM_EQ       = 5'b01000;
    localparam logic [4:0]  SRAM_ALL      = 5'b11111;
    localparam logic [4:0]  SRAM_DEEP     = 5'b01000;
    localparam logic [31:0] CURSOR_WORD   = 32'h0020_0000;
    localparam logic [8:0]  CURSOR_ADDR   = 9'd8;
    localparam logic [2:0]  LAST_ELEMENT  = 3'd5;

    typedef enum logic [2:0] {
        PHASE_RESET   = 3'd0,
        PHASE_IDLE    = 3'd1,
        PHASE_ENABLE  = 3'd2,
        PHASE_CLEAR   = 3'd3,
        PHASE_MARCH   = 3'd4,
        PHASE_DRAIN   = 3'd5,
        PHASE_DISABLE = 3'd6,
        PHASE_QUIET   = 3'd7
    } bist_phase_t;

    // ========================================================================
    // March step decode
    // ========================================================================
    // Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
    // and r0. Background 0 writes on port B and reads on port A, background 1
    // swaps the ports.
    bist_phase_t phase;
    logic        drain_wait;
    logic        init_pass;
    logic        background;
    logic [2:0]  element;
    logic [8:0]  counter;
    logic        write_step;

    logic        element_reads;
    logic        element_writes;
    logic        descending;
    logic        read_bit;
    logic        write_bit;
    logic        step_is_read;
    logic        step_bit;
    logic [8:0]  step_addr;
    logic [4:0]  step_srams;
    logic [31:0] step_pattern;
    logic        last_step;
    logic        hist_clear;

    assign element_reads  = element != 3'd0;
    assign element_writes = element != LAST_ELEMENT;
    assign descending     = element == 3'd3 || element == 3'd4;
    assign read_bit       = element == 3'd2 || element == 3'd4;
    assign write_bit      = element == 3'd1 || element == 3'd3;
    assign step_is_read   = element_reads && !write_step;
    assign step_bit       = step_is_read ? read_bit : write_bit;
    assign step_addr      = descending ? ~counter : counter;
    assign step_srams     = step_addr[8] ? SRAM_DEEP : SRAM_ALL;
    assign step_pattern   = (background ? BACKGROUND_1 : BACKGROUND_0) ^ {32{step_bit}};
    assign last_step      = background && element == LAST_ELEMENT && counter == 9'h1FF;

    // The last element of background 1 reads on port B only, so port A
    // writes 0 to each u_hist word one cycle after its read. u_hist has no
    // tap window, and the transmit history must read as zeros after a run.
    assign hist_clear     = background && element == LAST_ELEMENT && counter != 9'd0
                         && counter <= 9'h100;

    // ========================================================================
    // Sequencer
    // ========================================================================
    // Every port output comes from this register set. bist_en changes only
    // with a free cycle on each side, and the first access is two cycles
    // after it rises.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= PHASE_RESET;
            drain_wait    <= 1'b0;
            init_pass     <= 1'b1;
            init_done     <= 1'b0;
            bist_running  <= 1'b0;
            bist_done     <= 1'b0;
            bist_finished <= 1'b0;
            background    <= 1'b0;
            element       <= 3'd0;
            counter       <= 9'd0;
            write_step    <= 1'b0;
            bist_a_read   <= 5'd0;
            bist_a_write  <= 5'd0;
            bist_a_addr   <= 9'd0;
            bist_a_wdata  <= 32'd0;
            bist_b_read   <= 5'd0;
            bist_b_write  <= 5'd0;
            bist_b_addr   <= 9'd0;
            bist_b_wdata  <= 32'd0;
        end else begin
            bist_finished <= 1'b0;
            bist_a_read   <= 5'd0;
            bist_a_write  <= 5'd0;
            bist_b_read   <= 5'd0;
            bist_b_write  <= 5'd0;

            case (phase)
                PHASE_RESET: begin
                    phase <= PHASE_ENABLE;
                end

                PHASE_IDLE: begin
                    if (bist_start) begin
                        init_pass    <= 1'b0;
                        bist_running <= 1'b1;
                        bist_done    <= 1'b0;
                        phase        <= PHASE_ENABLE;
                    end
                end

                PHASE_ENABLE: begin
                    background <= 1'b0;
                    element    <= 3'd0;
                    counter    <= 9'd0;
                    write_step <= 1'b0;
                    if (init_pass) begin
                        phase <= PHASE_CLEAR;
                    end else begin
                        phase <= PHASE_MARCH;
                    end
                end

                // Clear: port A writes words 0 to 255 of every SRAM and port B
                // words 256 to 511 of u_eq. One more cycle writes the FFE
                // cursor.
                PHASE_CLEAR: begin
                    bist_a_addr  <= counter;
                    bist_b_addr  <= counter | 9'h100;
                    bist_a_wdata <= 32'd0;
                    bist_b_wdata <= 32'd0;
                    if (counter[8]) begin
                        bist_a_write <= SRAM_EQ;
                        bist_a_addr  <= CURSOR_ADDR;
                        bist_a_wdata <= CURSOR_WORD;
                        phase        <= PHASE_DRAIN;
                    end else begin
                        bist_a_write <= SRAM_ALL;
                        bist_b_write <= SRAM_EQ;
                    end
                    counter <= counter + 9'd1;
                end

                PHASE_MARCH: begin
                    bist_a_addr  <= step_addr;
                    bist_b_addr  <= step_addr;
                    bist_a_wdata <= step_pattern;
                    bist_b_wdata <= step_pattern;
                    if (step_is_read) begin
                        if (background) begin
                            bist_b_read <= step_srams;
                        end else begin
                            bist_a_read <= step_srams;
                        end
                    end else begin
                        if (background) begin
                            bist_a_write <= step_srams;
                        end else begin
                            bist_b_write <= step_srams;
                        end
                    end

                    if (step_is_read && element_writes) begin
                        write_step <= 1'b1;
                    end else begin
                        write_step <= 1'b0;
                        counter    <= counter + 9'd1;
                        if (counter == 9'h1FF) begin
                            if (element == LAST_ELEMENT) begin
                                element    <= 3'd0;
                                background <= 1'b1;
                            end else begin
                                element <= element + 3'd1;
                            end
                        end
                    end

                    if (hist_clear) begin
                        bist_a_write <= SRAM_HIST;
                        bist_a_addr  <= counter - 9'd1;
                        bist_a_wdata <= 32'd0;
                    end

                    if (last_step) begin
                        phase <= PHASE_DRAIN;
                    end
                end

                // Two cycles, so that the last read's compare result is in
                // BIST_RESULT by the end of the pass
                PHASE_DRAIN: begin
                    drain_wait <= !drain_wait;
                    if (drain_wait) begin
                        phase <= PHASE_DISABLE;
                    end
                end

                PHASE_DISABLE: begin
                    phase <= PHASE_QUIET;
                end

                PHASE_QUIET: begin
                    if (init_pass) begin
                        init_done <= 1'b1;
                    end else begin
                        bist_running  <= 1'b0;
                        bist_done     <= 1'b1;
                        bist_finished <= 1'b1;
                    end
                    phase <= PHASE_IDLE;
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // BIST_EN
    // ========================================================================
    // bist_en has no asynchronous reset. A reset clears the port strobes at
    // once but moves bist_en only on a clock edge, to 1 while the phase is
    // held in PHASE_RESET, so a reset in a run or in the clear never changes
    // it next to an access.
    always_ff @(posedge clk) begin
        if (phase == PHASE_RESET || (phase == PHASE_IDLE && bist_start)) begin
            bist_en <= 1'b1;
        end else if (phase == PHASE_DISABLE) begin
            bist_en <= 1'b0;
        end
    end

    // ========================================================================
    // Read compare
    // ========================================================================
    // Read data is on the wrapper outputs two cycles after the read. The
    // wrappers register the port, background and bit of the read one cycle
    // after it, form the expected word from their own registers, compare in
    // the cycle the data is there, and their results are taken here one
    // cycle later. Only three control bits cross the SRAM column.
    logic [4:0] compare_valid_0;
    logic [4:0] compare_valid_1;
    logic [4:0] compare_valid_2;
    logic [4:0] compare_valid_3;
    logic       compare_port_0;
    logic       compare_port_1;
    logic       compare_bit_0;
    logic       compare_bit_1;
    logic       compare_background_0;
    logic       compare_background_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid_0      <= 5'd0;
            compare_valid_1      <= 5'd0;
            compare_valid_2      <= 5'd0;
            compare_valid_3      <= 5'd0;
            compare_port_0       <= 1'b0;
            compare_port_1       <= 1'b0;
            compare_bit_0        <= 1'b0;
            compare_bit_1        <= 1'b0;
            compare_background_0 <= 1'b0;
            compare_background_1 <= 1'b0;
        end else begin
            if (phase == PHASE_MARCH && step_is_read) begin
                compare_valid_0 <= step_srams;
            end else begin
                compare_valid_0 <= 5'd0;
            end
            compare_port_0       <= background;
            compare_bit_0        <= read_bit;
            compare_background_0 <= background;

            compare_valid_1      <= compare_valid_0;
            compare_port_1       <= compare_port_0;
            compare_bit_1        <= compare_bit_0;
            compare_background_1 <= compare_background_0;

            compare_valid_2 <= compare_valid_1;

            compare_valid_3 <= compare_valid_2;
        end
    end

    assign bist_compare_port       = compare_port_1;
    assign bist_compare_background = compare_background_1;
    assign bist_compare_bit        = compare_bit_1;

    logic [4:0] mismatch;

    assign mismatch = compare_valid_3 & bist_mismatch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_result <= 5'd0;
        end else if (phase == PHASE_IDLE && bist_start) begin
            bist_result <= 5'd0;
        end else begin
            bist_result <= bist_result | mismatch;
        end
    end

endmodule
