// ============================================================================
// echo_ctrl.sv : echo sweep sequencer, history, lane sum and error
// ============================================================================

module echo_ctrl #(
    parameter int ECHO_LANES = 2,
    parameter int LANE_BITS  = (ECHO_LANES > 2) ? 2 : 1
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // span control
    input  logic [1:0]                  mode,
    input  logic [7:0]                  symbol_cycle,
    input  logic                        adapt_echo,
    input  logic [3:0]                  mu_echo,
    input  logic                        history_hold,

    // received sample from rate_conv
    input  logic signed [15:0]          rc_sample,
    input  logic                        rc_valid,
    input  logic                        rc_fresh,

    // echo-cancelled sample to timing_rec
    output logic signed [15:0]          ec_sample,
    output logic                        ec_valid,
    output logic                        ec_fresh,

    // transmit history toward tx_encoder
    output logic signed [11:0]          hist_x,
    output logic [6:0]                  hist_k,
    output logic                        hist_valid,
    input  logic signed [11:0]          tx_sample,
    input  logic                        tx_sample_valid,

    // host tap window
    input  logic                        host_tap_req,
    input  logic                        host_tap_we,
    input  logic [LANE_BITS-1:0]        host_tap_lane,
    input  logic [7:0]                  host_tap_addr,
    input  logic [23:0]                 host_tap_wdata,
    output logic                        host_tap_ack,
    output logic [23:0]                 host_tap_rdata,

    // lane commands
    output logic                        lane_sweep_read,
    output logic [ECHO_LANES-1:0]       lane_host_read,
    output logic [ECHO_LANES-1:0]       lane_host_write,
    output logic [7:0]                  lane_tap_addr,
    output logic [23:0]                 lane_host_wdata,
    output logic [ECHO_LANES-1:0][11:0] lane_x,
    output logic                        lane_adapt,
    output logic signed [21:0]          lane_step,
    input  logic [ECHO_LANES-1:0][41:0] lane_sum,
    input  logic [ECHO_LANES-1:0][23:0] lane_host_rdata,

    // u_hist functional ports
    output logic                        hist_a_read,
    output logic [7:0]                  hist_a_addr,
    input  logic [31:0]                 hist_a_rdata,
    output logic                        hist_b_read,
    output logic                        hist_b_write,
    output logic [7:0]                  hist_b_addr,
    output logic [31:0]                 hist_b_wdata,
    input  logic [31:0]                 hist_b_rdata
);

    // ------------------------------------------------------------------------
    // Slot position
    // ------------------------------------------------------------------------
    logic       phase;
    logic [6:0] slot_cycle;
    logic       active;
    logic       sweep_issue;

    assign phase       = (symbol_cycle >= 8'd112);
    assign slot_cycle  = phase ? 7'(symbol_cycle - 8'd112) : symbol_cycle[6:0];
    assign active      = (mode != 2'd0);
    assign sweep_issue = active && (slot_cycle < 7'd96);

    // ------------------------------------------------------------------------
    // History pointer and new sample write
    // ------------------------------------------------------------------------
    // head is the word of x[n]. The word of x[n+1] is written in the slot 1
    // tail of symbol n, so head moves before the next sweep starts. An idle
    // symbol writes x[n+1] = 0 in the same cycle, after a single read of
    // x[n-95], so every word keeps the age of its symbol.
    logic [7:0] head;
    logic       head_advance;
    logic       active_last;
    logic       idle_read_issue;
    logic       idle_write_issue;
    logic       retract_issue;
    logic       hist_write_issue;

    logic       idle_read_done;

    assign idle_read_issue  = !active && !history_hold && symbol_cycle == 8'd207;
    assign idle_write_issue = !active && !history_hold && symbol_cycle == 8'd216;
    assign hist_write_issue = (tx_sample_valid && active) || idle_write_issue;

    // The last active symbol wrote a sample that the DAC never sent, because
    // the mode of the next symbol was not known yet. The first idle symbol
    // writes that word again with x = 0 in its cycle 1.
    assign retract_issue = active_last && !active;

    // A hold that ends between the idle read and its write leaves lane_x[0]
    // stale. The hold comes from the clear or from BIST, which both leave
    // the history at 0, so that symbol writes 0 for x[n-95].
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_read_done <= 1'b0;
        end else if (idle_read_issue) begin
            idle_read_done <= 1'b1;
        end else if (symbol_cycle == 8'd216 || active) begin
            idle_read_done <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head         <= 8'd0;
            head_advance <= 1'b0;
            active_last  <= 1'b0;
            hist_b_write <= 1'b0;
        end else begin
            active_last  <= active;
            head_advance <= hist_write_issue;
            hist_b_write <= hist_write_issue || retract_issue;
            if (head_advance) begin
                head <= head + 8'd1;
            end
        end
    end

    // lane_x[0] still holds x[n-95] from the slot 1 sweep, or from the idle
    // read, at this point.
    always_ff @(posedge clk) begin
        if (hist_write_issue) begin
            hist_b_wdata <= {8'd0, active ? tx_sample : 12'sd0,
                             active || idle_read_done ? lane_x[0] : 12'sd0};
        end else if (retract_issue) begin
            hist_b_wdata[23:12] <= 12'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Sweep reads
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_a_read     <= 1'b0;
            lane_sweep_read <= 1'b0;
        end else begin
            hist_a_read     <= sweep_issue || idle_read_issue;
            lane_sweep_read <= sweep_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_issue || idle_read_issue) begin
            hist_a_addr <= head - 8'(slot_cycle);
        end
    end

    generate
        if (ECHO_LANES > 2) begin : g_port_b_read
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    hist_b_read <= 1'b0;
                end else begin
                    hist_b_read <= sweep_issue;
                end
            end

            always_ff @(posedge clk) begin
                if (sweep_issue) begin
                    hist_b_addr <= head - 8'(slot_cycle) - 8'd96;
                end else if (hist_write_issue) begin
                    hist_b_addr <= head + 8'd1;
                end
            end
        end else begin : g_port_b_write_only
            assign hist_b_read = 1'b0;

            always_ff @(posedge clk) begin
                if (hist_write_issue) begin
                    hist_b_addr <= head + 8'd1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane samples
    // ------------------------------------------------------------------------
    logic       hist_read_2;
    logic       hist_read_3;
    logic       first_2;
    logic       first_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_read_2 <= 1'b0;
            hist_read_3 <= 1'b0;
            hist_valid  <= 1'b0;
        end else begin
            hist_read_2 <= hist_a_read;
            hist_read_3 <= hist_read_2;
            hist_valid  <= hist_read_3 && phase;
        end
    end

    always_ff @(posedge clk) begin
        if (hist_a_read) begin
            first_2 <= (hist_a_addr == head);
        end
        if (hist_read_2) begin
            first_3 <= first_2;
        end
    end

    always_ff @(posedge clk) begin
        if (hist_read_3) begin
            lane_x[0] <= hist_a_rdata[23:12];
            if (first_3) begin
                hist_k <= 7'd0;
            end else begin
                hist_k <= hist_k + 7'd1;
            end
        end
    end

    generate
        if (ECHO_LANES > 1) begin : g_lane_1
            always_ff @(posedge clk) begin
                if (hist_read_3) begin
                    lane_x[1] <= hist_a_rdata[11:0];
                end
            end
        end
        if (ECHO_LANES > 2) begin : g_lane_2
            always_ff @(posedge clk) begin
                if (hist_read_3) begin
                    lane_x[2] <= hist_b_rdata[11:0];
                end
            end
        end
    endgenerate

    assign hist_x = $signed(lane_x[0]);

    // ------------------------------------------------------------------------
    // Received sample of the slot
    // ------------------------------------------------------------------------
    logic signed [15:0] received;
    logic               received_fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received       <= 16'sd0;
            received_fresh <= 1'b0;
        end else if (rc_valid) begin
            received       <= rc_sample;
            received_fresh <= rc_fresh;
        end else if (slot_cycle == 7'd0) begin
            received_fresh <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Estimate and error
    // ------------------------------------------------------------------------
    localparam int SUM_BITS = 44;

    logic signed [SUM_BITS-1:0] total;
    logic signed [SUM_BITS-1:0] total_shifted;
    logic signed [15:0]         estimate;
    logic signed [16:0]         difference;
    logic                       estimate_issue;
    logic                       error_issue;

    always_comb begin
        total = SUM_BITS'(44'sd131072);
        for (int lane = 0; lane < ECHO_LANES; lane++) begin
            total = total + SUM_BITS'($signed(lane_sum[lane]));
        end
    end

    assign total_shifted  = total >>> 18;
    assign estimate_issue = active && (slot_cycle == 7'd103);
    assign error_issue    = active && (slot_cycle == 7'd104);
    assign difference     = 17'(received) - 17'(estimate);

    always_ff @(posedge clk) begin
        if (estimate_issue) begin
            if (total_shifted > 44'sd32767) begin
                estimate <= 16'sh7FFF;
            end else if (total_shifted < -44'sd32768) begin
                estimate <= 16'sh8000;
            end else begin
                estimate <= total_shifted[15:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ec_sample <= 16'sd0;
            ec_valid  <= 1'b0;
            ec_fresh  <= 1'b0;
        end else begin
            ec_valid <= error_issue;
            if (error_issue) begin
                ec_fresh <= received_fresh;
                if (difference > 17'sd32767) begin
                    ec_sample <= 16'sh7FFF;
                end else if (difference < -17'sd32768) begin
                    ec_sample <= 16'sh8000;
                end else begin
                    ec_sample <= difference[15:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error of the previous symbol per phase
    // ------------------------------------------------------------------------
    logic signed [15:0] error_held [2];
    logic [1:0]         error_fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_held[0] <= 16'sd0;
            error_held[1] <= 16'sd0;
            error_fresh   <= 2'b00;
        end else if (!active) begin
            error_fresh <= 2'b00;
        end else if (ec_valid) begin
            error_held[phase]  <= ec_sample;
            error_fresh[phase] <= ec_fresh;
        end
    end

    // Step and adapt are taken in slot cycle 4, two cycles before the first
    // write-back decision, so that span_ctrl may update adapt_echo late.
    logic signed [21:0] step_full;

    assign step_full = $signed({error_held[phase], 6'd0}) >>> mu_echo;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_adapt <= 1'b0;
            lane_step  <= 22'sd0;
        end else if (slot_cycle == 7'd4) begin
            lane_adapt <= active && adapt_echo && error_fresh[phase];
            lane_step  <= step_full;
        end
    end

    // ------------------------------------------------------------------------
    // Host tap access
    // ------------------------------------------------------------------------
    // A command in slot cycles 102 to 109 reaches the SRAM two cycles later,
    // inside the free slot cycles 104 to 111. After an acknowledge the request
    // is ignored for three cycles, counted on this unit's own clock, because
    // the clock may stop as soon as the request falls.
    logic                 host_window;
    logic                 host_busy;
    logic [2:0]           host_count;
    logic [1:0]           host_cool;
    logic                 host_is_read;
    logic [LANE_BITS-1:0] host_lane;
    logic                 host_issue;

    assign host_window = (slot_cycle >= 7'd102) && (slot_cycle <= 7'd109);
    assign host_issue  = host_tap_req && !host_busy && (host_cool == 2'd0)
                      && host_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy       <= 1'b0;
            host_count      <= 3'd0;
            host_cool       <= 2'd0;
            host_tap_ack    <= 1'b0;
            lane_host_read  <= '0;
            lane_host_write <= '0;
        end else begin
            host_tap_ack    <= 1'b0;
            lane_host_read  <= '0;
            lane_host_write <= '0;
            if (host_cool != 2'd0) begin
                host_cool <= host_cool - 2'd1;
            end
            if (host_issue) begin
                host_busy                      <= 1'b1;
                host_count                     <= host_tap_we ? 3'd1 : 3'd3;
                lane_host_read[host_tap_lane]  <= !host_tap_we;
                lane_host_write[host_tap_lane] <= host_tap_we;
            end else if (host_busy) begin
                if (host_count == 3'd0) begin
                    host_busy    <= 1'b0;
                    host_tap_ack <= 1'b1;
                    host_cool    <= 2'd3;
                end else begin
                    host_count <= host_count - 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (host_issue) begin
            host_is_read <= !host_tap_we;
            host_lane    <= host_tap_lane;
        end
        if (host_busy && (host_count == 3'd0) && host_is_read) begin
            host_tap_rdata <= lane_host_rdata[host_lane];
        end
    end

    // Sweep and host never overlap, so they share the address and data bus.
    always_ff @(posedge clk) begin
        if (sweep_issue) begin
            lane_tap_addr <= {phase, slot_cycle};
        end else if (host_issue) begin
            lane_tap_addr   <= host_tap_addr;
            lane_host_wdata <= host_tap_wdata;
        end
    end

endmodule
