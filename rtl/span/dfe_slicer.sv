// ============================================================================
// dfe_slicer.sv : 96-tap training DFE and the two slicers
// ============================================================================

module dfe_slicer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        adapt_dfe,
    input  logic [3:0]  mu_dfe,

    // FFE side
    input  logic [19:0] q,
    input  logic        q_valid,
    input  logic        sweep_start,
    input  logic        sweep_training,
    input  logic        sweep_fresh,
    input  logic        ffe_reads_done,
    output logic [16:0] slicer_error,
    output logic        slicer_done,
    output logic        slicer_plausible,

    // Decisions
    output logic [15:0] ted_value,
    output logic [15:0] ted_decision,
    output logic        ted_valid,
    output logic        decision_valid,
    output logic [15:0] fold_value,
    output logic        fold_valid,

    // u_eq port side
    output logic        dfe_read,
    output logic [6:0]  dfe_addr,
    output logic        dfe_rmw,
    output logic        dfe_push,
    output logic [6:0]  dfe_push_addr,
    output logic [23:0] dfe_push_data,
    output logic        dfe_busy,
    input  logic [23:0] tap_rdata,
    input  logic        wb_room
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT_FFE,
        SWEEP,
        DRAIN,
        WAIT_Q,
        SLICE,
        DECIDE
    } state_t;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    state_t      state;
    logic [6:0]  read_count;
    logic        training;
    logic        dfe_adapt;
    logic        error_held;
    logic        q_held;
    logic [19:0] q_value;
    logic        pipe_valid1;
    logic        pipe_valid2;
    logic        read_next;
    logic        reads_left;

    assign reads_left = (read_count < 7'd96);
    assign read_next  = (state == SWEEP) && reads_left && (!dfe_adapt || wb_room);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            read_count <= '0;
            training   <= 1'b0;
            dfe_adapt  <= 1'b0;
            q_held     <= 1'b0;
            q_value    <= '0;
            dfe_read   <= 1'b0;
            dfe_addr   <= '0;
        end else begin
            dfe_read <= read_next;
            if (read_next) begin
                dfe_addr   <= read_count;
                read_count <= read_count + 7'd1;
            end
            if (q_valid) begin
                q_held  <= 1'b1;
                q_value <= q;
            end
            case (state)
                IDLE: begin
                    if (sweep_start) begin
                        training   <= sweep_training;
                        dfe_adapt  <= sweep_training && adapt_dfe && sweep_fresh && error_held;
                        read_count <= '0;
                        if (sweep_training) begin
                            state <= WAIT_FFE;
                        end else begin
                            state <= WAIT_Q;
                        end
                    end
                end
                WAIT_FFE: begin
                    if (ffe_reads_done) begin
                        state <= SWEEP;
                    end
                end
                SWEEP: begin
                    if (!reads_left) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!pipe_valid1 && !pipe_valid2) begin
                        state <= WAIT_Q;
                    end
                end
                WAIT_Q: begin
                    if (q_held) begin
                        q_held <= 1'b0;
                        state  <= SLICE;
                    end
                end
                SLICE: begin
                    state <= DECIDE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign dfe_rmw  = dfe_adapt;
    assign dfe_busy = (state == SWEEP) || (state == DRAIN) || dfe_read || dfe_push;

    // Step of this sweep
    logic signed [28:0] delta;

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            delta <= (29'($signed(slicer_error)) <<< 12) >>> mu_dfe;
        end
    end

    // ------------------------------------------------------------------------
    // Decision history
    // ------------------------------------------------------------------------
    // Bit i holds d[m-1-i] of the symbol in progress, 1 for -1.
    logic [96:0] history;
    logic        decision_negative;

    // ------------------------------------------------------------------------
    // Tap pipeline
    // ------------------------------------------------------------------------
    // Cycle r reads D_(i+1), r+1 selects the decisions, r+2 takes the tap,
    // accumulates and forms the write-back.
    logic [6:0]         index1;
    logic [6:0]         index2;
    logic               sum_negative;
    logic               update_negative;
    logic signed [30:0] accumulator;
    logic signed [29:0] tap_updated;
    logic signed [23:0] tap_next;
    logic signed [23:0] tap;

    assign tap = $signed(tap_rdata);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid1 <= 1'b0;
            pipe_valid2 <= 1'b0;
            dfe_push    <= 1'b0;
        end else begin
            pipe_valid1 <= dfe_read;
            pipe_valid2 <= pipe_valid1;
            dfe_push    <= pipe_valid2 && dfe_adapt;
        end
    end

    always_ff @(posedge clk) begin
        if (dfe_read) begin
            index1 <= dfe_addr;
        end
        if (pipe_valid1) begin
            index2          <= index1;
            sum_negative    <= history[index1];
            update_negative <= history[index1 + 7'd1];
        end
        if (pipe_valid2) begin
            dfe_push_addr <= index2;
            dfe_push_data <= tap_next;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            accumulator <= '0;
        end else if (pipe_valid2) begin
            if (sum_negative) begin
                accumulator <= accumulator - 31'(tap);
            end else begin
                accumulator <= accumulator + 31'(tap);
            end
        end
    end

    assign tap_updated = update_negative ? 30'(tap) - 30'(delta) : 30'(tap) + 30'(delta);

    always_comb begin
        if (tap_updated > 30'sd8388607) begin
            tap_next = 24'sh7FFFFF;
        end else if (tap_updated < -30'sd8388608) begin
            tap_next = 24'sh800000;
        end else begin
            tap_next = tap_updated[23:0];
        end
    end

    // ------------------------------------------------------------------------
    // Slicers
    // ------------------------------------------------------------------------
    // Training slices u = sat_16(q - rnd(sum, 8)) to +-16384. Data mode folds
    // q to 16 bits and slices to the nearest odd level.
    logic signed [22:0] feedback;
    logic signed [23:0] difference;
    logic signed [15:0] slicer_input;
    logic signed [15:0] u_next;
    logic signed [15:0] level;
    logic signed [16:0] error_next;

    assign feedback   = 23'((accumulator + 31'sd128) >>> 8);
    assign difference = 24'($signed(q_value)) - 24'(feedback);

    always_comb begin
        if (!training) begin
            u_next = $signed(q_value[15:0]);
        end else if (difference > 24'sd32767) begin
            u_next = 16'sh7FFF;
        end else if (difference < -24'sd32768) begin
            u_next = 16'sh8000;
        end else begin
            u_next = difference[15:0];
        end
    end

    assign decision_negative = slicer_input[15];

    always_comb begin
        if (training) begin
            level = decision_negative ? -16'sd16384 : 16'sd16384;
        end else begin
            level = $signed({slicer_input[15:12], 12'h800});
        end
    end

    assign error_next = 17'(slicer_input) - 17'(level);

    // Training gate
    // The FFE output must reach half a level as well, so that the DFE's own
    // feedback cannot hold u near a level on a silent line.
    logic on_level;
    logic ffe_level;
    logic plausible_next;

    assign on_level       = ((slicer_input >= 16'sd8192) && (slicer_input <= 16'sd24576))
                         || ((slicer_input <= -16'sd8192) && (slicer_input >= -16'sd24576));
    assign ffe_level      = ($signed(q_value) >= 20'sd8192) || ($signed(q_value) <= -20'sd8192);
    assign plausible_next = !training || (on_level && ffe_level);

    always_ff @(posedge clk) begin
        if (state == SLICE) begin
            slicer_input <= u_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history          <= '0;
            error_held       <= 1'b0;
            slicer_error     <= '0;
            slicer_done      <= 1'b0;
            slicer_plausible <= 1'b0;
            ted_value        <= '0;
            ted_decision     <= '0;
            ted_valid        <= 1'b0;
            decision_valid   <= 1'b0;
            fold_value       <= '0;
            fold_valid       <= 1'b0;
        end else begin
            slicer_done      <= 1'b0;
            ted_valid        <= 1'b0;
            decision_valid   <= 1'b0;
            fold_valid       <= 1'b0;
            if (state == DECIDE) begin
                slicer_error     <= error_next;
                slicer_done      <= 1'b1;
                error_held       <= plausible_next;
                slicer_plausible <= plausible_next;
                ted_value        <= slicer_input;
                ted_decision     <= level;
                ted_valid        <= 1'b1;
                decision_valid   <= 1'b1;
                if (training) begin
                    history <= {history[95:0], decision_negative};
                end else begin
                    fold_value <= slicer_input;
                    fold_valid <= 1'b1;
                end
            end
        end
    end

endmodule
