// ============================================================================
// adc_rx.sv : ADC nibble receiver and crossing into clk_core
// ============================================================================

module adc_rx (
    input  logic        clk_conv,
    input  logic        conv_rst_n,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        scan_mode,
    input  logic        adc_reset,
    input  logic [3:0]  adc_data,
    input  logic        adc_frame,
    output logic [15:0] adc_sample,
    output logic        adc_valid,
    output logic        adc_hold
);

    // ========================================================================
    // Soft reset
    // ========================================================================
    // ADC_RESET holds the clk_core side at once and reaches the clk_conv
    // side through a synchronizer, so both sides of the crossing are cleared.
    logic core_side_rst_n;
    logic adc_reset_conv;
    logic receiver_rst_n;

    soft_reset u_core_reset (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .hold      (adc_reset),
        .rst_out_n (core_side_rst_n)
    );

    sync_bit u_reset_sync (
        .clk   (clk_conv),
        .rst_n (conv_rst_n),
        .d     (adc_reset),
        .q     (adc_reset_conv)
    );

    soft_reset u_conv_reset (
        .clk       (clk_conv),
        .rst_n     (conv_rst_n),
        .scan_mode (scan_mode),
        .hold      (adc_reset_conv),
        .rst_out_n (receiver_rst_n)
    );

    // ========================================================================
    // Nibble capture, clk_conv
    // ========================================================================
    logic [3:0]  data_in_q;
    logic        frame_in_q;

    always_ff @(posedge clk_conv or negedge receiver_rst_n) begin
        if (!receiver_rst_n) begin
            data_in_q  <= 4'd0;
            frame_in_q <= 1'b0;
        end else begin
            data_in_q  <= adc_data;
            frame_in_q <= adc_frame;
        end
    end

    // Framing
    // A frame on any nibble starts a new sample. After the fourth nibble the
    // receiver waits for the next frame.
    logic        active_q;
    logic [1:0]  nibble_q;
    logic [11:0] partial_q;
    logic [15:0] held_q;
    logic        toggle_q;

    always_ff @(posedge clk_conv or negedge receiver_rst_n) begin
        if (!receiver_rst_n) begin
            active_q <= 1'b0;
            nibble_q <= 2'd0;
            toggle_q <= 1'b0;
        end else if (frame_in_q) begin
            active_q <= 1'b1;
            nibble_q <= 2'd1;
        end else if (active_q) begin
            nibble_q <= nibble_q + 2'd1;
            if (nibble_q == 2'd3) begin
                active_q <= 1'b0;
                toggle_q <= ~toggle_q;
            end
        end
    end

    // Sample data
    // held_q changes only with the toggle and stays for at least four
    // clk_conv cycles, so clk_core takes it as qualified held data.
    always_ff @(posedge clk_conv) begin
        if (frame_in_q || active_q) begin
            partial_q <= {partial_q[7:0], data_in_q};
        end
        if (active_q && !frame_in_q && nibble_q == 2'd3) begin
            held_q <= {partial_q, data_in_q};
        end
    end

    // ========================================================================
    // Crossing into clk_core
    // ========================================================================
    // The edge detector resets to the synchronizer's reset value, so the
    // first cycle after a reset gives no sample.
    logic toggle_sync;
    logic toggle_seen_q;
    logic new_sample;

    sync_bit u_toggle_sync (
        .clk   (clk_core),
        .rst_n (core_side_rst_n),
        .d     (toggle_q),
        .q     (toggle_sync)
    );

    assign new_sample = toggle_sync ^ toggle_seen_q;

    always_ff @(posedge clk_core or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            toggle_seen_q <= 1'b0;
            adc_valid     <= 1'b0;
            adc_hold      <= 1'b1;
        end else begin
            toggle_seen_q <= toggle_sync;
            adc_valid     <= new_sample;
            adc_hold      <= 1'b0;
        end
    end

    always_ff @(posedge clk_core or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            adc_sample <= 16'd0;
        end else if (new_sample) begin
            adc_sample <= held_q;
        end
    end

    // Handshake check
    // held_q must not move between the toggle and its capture.
    logic [15:0] held_check_q;

    always_ff @(posedge clk_core) begin
        held_check_q <= held_q;
    end

    // The check waits for the domain's reset, which clears new_sample's
    // registers only at the first edge when it is low from the start
    always_ff @(posedge clk_core) begin
        if (core_side_rst_n && new_sample) begin
            assert (held_q == held_check_q)
                else $error("adc_rx: held sample changed before its capture");
        end
    end

endmodule
