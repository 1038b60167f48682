// ============================================================================
// ffe.sv : 32-tap T/2 feed-forward equalizer with delayed LMS
// ============================================================================

module ffe (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  mode,
    input  logic        adapt_ffe,
    input  logic [3:0]  mu_ffe,
    input  logic        ec_fresh,

    input  logic [15:0] tr_sample,
    input  logic        tr_valid,
    input  logic        tr_half,

    // Slicer side
    output logic [19:0] q,
    output logic        q_valid,
    output logic        sweep_start,
    output logic        sweep_training,
    output logic        sweep_fresh,
    output logic        ffe_reads_done,
    input  logic [16:0] slicer_error,
    input  logic        slicer_done,
    input  logic        slicer_plausible,

    // u_eq port side
    output logic        ffe_read,
    output logic [4:0]  ffe_addr,
    output logic        ffe_rmw,
    output logic        ffe_push,
    output logic [4:0]  ffe_push_addr,
    output logic [23:0] ffe_push_data,
    output logic        ffe_busy,
    input  logic [23:0] tap_rdata,
    input  logic        wb_room,
    input  logic        wb_idle
);

    localparam logic [1:0] MODE_IDLE     = 2'd0;
    localparam logic [1:0] MODE_TRAINING = 2'd1;

    typedef enum logic [1:0] {
        IDLE,
        SWEEP,
        DRAIN
    } state_t;

    // ------------------------------------------------------------------------
    // Sample queue
    // ------------------------------------------------------------------------
    logic        queue_pop;
    logic [15:0] head_sample;
    logic        head_half;
    logic        queue_empty;

    sample_queue u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (tr_valid),
        .push_sample (tr_sample),
        .push_half   (tr_half),
        .pop         (queue_pop),
        .head_sample (head_sample),
        .head_half   (head_half),
        .empty       (queue_empty)
    );

    // ------------------------------------------------------------------------
    // Sample line
    // ------------------------------------------------------------------------
    // Entries 32 and 33 keep the previous symbol's view of taps 30 and 31
    // for the delayed update.
    logic signed [15:0] line [34];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 34; i++) begin
                line[i] <= '0;
            end
        end else if (queue_pop) begin
            line[0] <= $signed(head_sample);
            for (int i = 1; i < 34; i++) begin
                line[i] <= line[i-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol sequencer
    // ------------------------------------------------------------------------
    state_t      state;
    logic [5:0]  read_count;
    logic        symbol_open;
    logic        sweep_adapt;
    logic        pipe_valid1;
    logic        pipe_valid2;
    logic        pipe_valid3;
    logic        pipe_busy;
    logic        start_ready;
    logic        read_next;
    logic        error_held;
    logic signed [11:0] error_step;
    logic signed [13:0] error_rounded;
    logic signed [11:0] error_step_next;

    assign pipe_busy   = pipe_valid1 | pipe_valid2 | pipe_valid3 | ffe_push;
    // No symbol starts in idle mode, so that the SRAM is left alone before
    // a BIST run even while the clock still runs.
    assign start_ready = (state == IDLE) && !symbol_open && !pipe_busy && wb_idle
                      && (mode != MODE_IDLE);
    assign queue_pop   = start_ready && !queue_empty;
    assign read_next   = (state == SWEEP) && !read_count[5] && (!sweep_adapt || wb_room);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            read_count     <= '0;
            symbol_open    <= 1'b0;
            sweep_adapt    <= 1'b0;
            sweep_training <= 1'b0;
            sweep_fresh    <= 1'b0;
            sweep_start    <= 1'b0;
            ffe_read       <= 1'b0;
            ffe_addr       <= '0;
        end else begin
            sweep_start <= 1'b0;
            ffe_read    <= read_next;
            if (read_next) begin
                ffe_addr   <= read_count[4:0];
                read_count <= read_count + 6'd1;
            end
            if (slicer_done) begin
                symbol_open <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (queue_pop && !head_half) begin
                        state          <= SWEEP;
                        read_count     <= '0;
                        symbol_open    <= 1'b1;
                        sweep_start    <= 1'b1;
                        sweep_adapt    <= adapt_ffe && error_held && ec_fresh;
                        sweep_training <= (mode == MODE_TRAINING);
                        sweep_fresh    <= ec_fresh;
                    end
                end
                SWEEP: begin
                    if (read_count[5]) begin
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (!pipe_valid1 && !pipe_valid2 && !pipe_valid3) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign ffe_rmw        = sweep_adapt;
    assign ffe_reads_done = ffe_read && (ffe_addr == 5'd31);
    assign ffe_busy       = (state != IDLE) || pipe_busy;

    // Previous symbol's error
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_held <= 1'b0;
            error_step <= '0;
        end else if (slicer_done) begin
            error_held <= slicer_plausible;
            error_step <= error_step_next;
        end
    end

    assign error_rounded = 14'(($signed(slicer_error) + 17'sd8) >>> 4);

    always_comb begin
        if (error_rounded > 14'sd2047) begin
            error_step_next = 12'sd2047;
        end else if (error_rounded < -14'sd2048) begin
            error_step_next = -12'sd2048;
        end else begin
            error_step_next = error_rounded[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Tap pipeline
    // ------------------------------------------------------------------------
    // Cycle r reads tap j, r+1 selects the samples, r+2 takes the tap and
    // forms both products, r+3 accumulates and forms the write-back.
    logic [4:0]         index1;
    logic [4:0]         index2;
    logic [4:0]         index3;
    logic [31:0]        select1;
    logic signed [15:0] pick_delay [2];
    logic signed [15:0] update_pick;
    logic signed [15:0] mac_sample;
    logic signed [11:0] update_sample;
    logic signed [23:0] tap_held;
    logic signed [23:0] update_product;
    logic signed [31:0] mac_product;
    logic signed [36:0] accumulator;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid1 <= 1'b0;
            pipe_valid2 <= 1'b0;
            pipe_valid3 <= 1'b0;
        end else begin
            pipe_valid1 <= ffe_read;
            pipe_valid2 <= pipe_valid1;
            pipe_valid3 <= pipe_valid2;
        end
    end

    // Products
    logic signed [31:0] mac_product_next;
    logic signed [23:0] update_product_next;

    booth_multiply #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_mac_multiply (
        .a       ($signed(tap_rdata[23:8])),
        .b       (mac_sample),
        .product (mac_product_next)
    );

    booth_multiply #(
        .A_WIDTH (12),
        .B_WIDTH (12)
    ) u_update_multiply (
        .a       (error_step),
        .b       (update_sample),
        .product (update_product_next)
    );

    // The tap index is decoded one cycle ahead, so the sample selection is a
    // shallow AND-OR over the line. Only s[j+2] is selected. The filter
    // takes it two taps later from a short delay line, which the sweep start
    // loads with s[0] and s[1].
    always_comb begin
        update_pick = '0;
        for (int j = 0; j < 32; j++) begin
            update_pick = update_pick | (line[j+2] & {16{select1[j]}});
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            pick_delay[0] <= line[1];
            pick_delay[1] <= line[0];
        end else if (pipe_valid1) begin
            pick_delay[0] <= update_pick;
            pick_delay[1] <= pick_delay[0];
        end
        if (ffe_read) begin
            index1  <= ffe_addr;
            select1 <= 32'd1 << ffe_addr;
        end
        if (pipe_valid1) begin
            index2        <= index1;
            mac_sample    <= pick_delay[1];
            update_sample <= 12'(update_pick >>> 4);
        end
        if (pipe_valid2) begin
            index3         <= index2;
            tap_held       <= $signed(tap_rdata);
            mac_product    <= mac_product_next;
            update_product <= update_product_next;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            accumulator <= '0;
        end else if (pipe_valid3) begin
            accumulator <= accumulator + 37'(mac_product);
        end
    end

    // Write-back
    logic signed [27:0] update_delta;
    logic signed [28:0] tap_updated;
    logic signed [23:0] tap_next;

    assign update_delta = (28'(update_product) <<< 4) >>> mu_ffe;
    assign tap_updated  = 29'(tap_held) - 29'(update_delta);

    always_comb begin
        if (tap_updated > 29'sd8388607) begin
            tap_next = 24'sh7FFFFF;
        end else if (tap_updated < -29'sd8388608) begin
            tap_next = 24'sh800000;
        end else begin
            tap_next = tap_updated[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_push <= 1'b0;
        end else begin
            ffe_push <= pipe_valid3 && sweep_adapt;
        end
    end

    always_ff @(posedge clk) begin
        if (pipe_valid3) begin
            ffe_push_addr <= index3;
            ffe_push_data <= tap_next;
        end
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    logic signed [25:0] q_rounded;
    logic               q_due;

    assign q_rounded = 26'((accumulator + 37'sd1024) >>> 11);
    assign q_due     = (state == DRAIN) && !pipe_valid1 && !pipe_valid2 && !pipe_valid3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q       <= '0;
            q_valid <= 1'b0;
        end else begin
            q_valid <= q_due;
            if (q_due) begin
                if (q_rounded > 26'sd524287) begin
                    q <= 20'h7FFFF;
                end else if (q_rounded < -26'sd524288) begin
                    q <= 20'h80000;
                end else begin
                    q <= q_rounded[19:0];
                end
            end
        end
    end

endmodule
