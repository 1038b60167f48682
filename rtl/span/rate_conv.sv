// ============================================================================
// rate_conv.sv : ADC sample buffer, Farrow interpolator and fill loop
// ============================================================================

module rate_conv (
    input  logic               clk,
    input  logic               rst_n,

    // span control
    input  logic [1:0]         mode,
    input  logic [7:0]         symbol_cycle,
    input  logic [3:0]         rc_shift,

    // ADC samples
    input  logic signed [15:0] adc_sample,
    input  logic               adc_valid,
    input  logic               adc_hold,

    // interpolated sample
    output logic signed [15:0] rc_sample,
    output logic               rc_valid,
    output logic               rc_fresh,
    output logic [31:0]        rc_freq,

    // u_rcbuf functional ports
    output logic               buf_a_read,
    output logic [7:0]         buf_a_addr,
    input  logic [15:0]        buf_a_rdata,
    output logic               buf_b_write,
    output logic [7:0]         buf_b_addr,
    output logic [15:0]        buf_b_wdata
);

    // Nominal step and lag target in 8.24 samples
    localparam logic [31:0]        NOMINAL_FREQ   = 32'd33209274;
    localparam logic [31:0]        TARGET_LAG     = 32'h0380_0000;
    localparam logic signed [31:0] WINDOW         = 32'sh0080_0000;
    // ADC samples per core cycle, 2.048 / 115.88 in 0.24
    localparam logic [18:0]        CYCLE_FRACTION = 19'd296512;
    // Loop integrator limit, 2^17 in 2^-24 units with 8 guard bits
    localparam logic signed [26:0] OFFSET_LIMIT   = 27'sd33554432;
    localparam logic [13:0]        ONE_SIXTH      = 14'd10923;

    // ------------------------------------------------------------------------
    // Slot position
    // ------------------------------------------------------------------------
    logic [6:0] slot_cycle;
    logic       active;

    assign slot_cycle = (symbol_cycle >= 8'd112) ? 7'(symbol_cycle - 8'd112)
                                                 : symbol_cycle[6:0];
    assign active     = (mode != 2'd0);

    // ------------------------------------------------------------------------
    // Sample writes and write position
    // ------------------------------------------------------------------------
    // The write position is {w, w_frac} plus the time since it last moved.
    // w moves on each write. In the first held slot it takes the write
    // position, and in every later held slot it moves by f, so the position
    // runs on through a hold at the tracked rate.
    logic [7:0]  write_addr;
    logic [23:0] write_fraction;
    logic [7:0]  elapsed;
    logic        hold_before;
    logic        resume;
    logic        resume_write;
    logic [31:0] freq;
    logic        advance;
    logic [31:0] write_position;
    logic [7:0]  resume_addr;

    assign advance         = active && (slot_cycle == 7'd3);
    assign write_position  = {write_addr, write_fraction} + 32'(elapsed) * 32'(CYCLE_FRACTION);
    assign resume_addr     = 8'((write_position + 32'h0080_0000) >> 24) - 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_b_write    <= 1'b0;
            resume_write   <= 1'b0;
            resume         <= 1'b0;
            write_addr     <= 8'd0;
            write_fraction <= 24'd0;
            elapsed        <= 8'd0;
            hold_before    <= 1'b0;
        end else begin
            buf_b_write  <= adc_valid && active;
            resume_write <= adc_valid && active && resume;
            if (!adc_hold) begin
                hold_before <= 1'b0;
            end else if (advance) begin
                hold_before <= 1'b1;
            end
            if (adc_hold) begin
                resume <= 1'b1;
            end else if (adc_valid && active) begin
                resume <= 1'b0;
            end
            if (!active) begin
                elapsed <= 8'd0;
            end else if (buf_b_write) begin
                write_addr     <= buf_b_addr + 8'd1;
                write_fraction <= 24'd0;
                elapsed        <= 8'd0;
            end else if (adc_hold && advance && !hold_before) begin
                {write_addr, write_fraction} <= write_position;
                elapsed                      <= 8'd0;
            end else if (adc_hold && advance) begin
                {write_addr, write_fraction} <= {write_addr, write_fraction} + freq;
                elapsed                      <= 8'd0;
            end else if (elapsed != 8'd255) begin
                elapsed <= elapsed + 8'd1;
            end
        end
    end

    // The first sample after a hold goes to the address that the write
    // position has reached, rounded, so that the time lag is kept.
    always_ff @(posedge clk) begin
        if (adc_valid && active) begin
            buf_b_addr  <= resume ? resume_addr : write_addr;
            buf_b_wdata <= adc_sample;
        end
    end

    // ------------------------------------------------------------------------
    // Lag measurement
    // ------------------------------------------------------------------------
    logic [31:0]        position;
    logic signed [31:0] lag_error;

    always_ff @(posedge clk) begin
        if (slot_cycle == 7'd0) begin
            lag_error <= $signed(write_position - position - TARGET_LAG);
        end
    end

    // ------------------------------------------------------------------------
    // Fill loop
    // ------------------------------------------------------------------------
    logic                started;
    logic                fresh;
    logic [7:0]          first_new;
    logic                in_window;
    logic                loop_run;
    logic                recenter;
    logic [4:0]          proportional_shift;
    logic [5:0]          integral_shift;
    logic signed [31:0]  proportional;
    logic signed [26:0]  integral;
    logic signed [26:0]  offset;
    logic signed [26:0]  offset_next;
    logic signed [31:0]  base_freq;
    logic                decide;

    assign decide             = active && (slot_cycle == 7'd1);
    assign in_window          = (lag_error >= -WINDOW) && (lag_error < WINDOW);
    assign loop_run           = started && fresh && !adc_hold && in_window;
    assign recenter           = !started || (fresh && !adc_hold && !in_window);
    assign proportional_shift = 5'd6 + 5'(rc_shift);
    assign integral_shift     = 6'd6 + 6'({rc_shift, 1'b0});
    assign proportional       = (lag_error + (32'sd1 <<< (proportional_shift - 5'd1)))
                              >>> proportional_shift;
    assign integral           = 27'((40'(lag_error) + (40'sd1 <<< (integral_shift - 6'd1)))
                                    >>> integral_shift);
    assign offset_next        = offset + integral;
    assign base_freq          = $signed(NOMINAL_FREQ) + 32'(offset >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq   <= NOMINAL_FREQ;
            offset <= 27'sd0;
        end else if (decide) begin
            if (loop_run) begin
                freq <= base_freq + proportional;
                if (offset_next > OFFSET_LIMIT) begin
                    offset <= OFFSET_LIMIT;
                end else if (offset_next < -OFFSET_LIMIT) begin
                    offset <= -OFFSET_LIMIT;
                end else begin
                    offset <= offset_next;
                end
            end else begin
                freq <= base_freq;
            end
        end
    end

    assign rc_freq = freq;

    // Read position: recentered in slot cycle 1, advanced in slot cycle 3
    logic [31:0] position_step;

    assign position_step = decide ? lag_error : freq;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 32'd0;
        end else if ((decide && recenter) || advance) begin
            position <= position + position_step;
        end
    end

    // ------------------------------------------------------------------------
    // Start and freshness
    // ------------------------------------------------------------------------
    // The oldest sample a is new once i - 1 - first_new, modulo 256, is
    // below 128.
    logic fresh_reached;

    assign fresh_reached = ((position[31:24] - 8'd1 - first_new) < 8'd128);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started   <= 1'b0;
            fresh     <= 1'b0;
            first_new <= 8'd0;
        end else if (!active) begin
            started <= 1'b0;
            fresh   <= 1'b0;
        end else begin
            if (decide && !started) begin
                started <= 1'b1;
            end
            if (adc_hold || (decide && !started)) begin
                fresh     <= 1'b0;
                first_new <= write_addr;
            end else if (resume_write) begin
                first_new <= buf_b_addr;
            end else if ((slot_cycle == 7'd2) && fresh_reached) begin
                fresh <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample reads
    // ------------------------------------------------------------------------
    logic        read_issue;
    logic        read_2;
    logic        read_3;
    logic [11:0] fraction;

    assign read_issue = active && (slot_cycle >= 7'd2) && (slot_cycle <= 7'd5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_a_read <= 1'b0;
            read_2     <= 1'b0;
            read_3     <= 1'b0;
        end else begin
            buf_a_read <= read_issue;
            read_2     <= buf_a_read;
            read_3     <= read_2;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            if (slot_cycle == 7'd2) begin
                buf_a_addr <= position[31:24] - 8'd1;
                fraction   <= position[23:12];
            end else begin
                buf_a_addr <= buf_a_addr + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Farrow coefficients
    // ------------------------------------------------------------------------
    logic signed [15:0] sample_a;
    logic signed [15:0] sample_b;
    logic signed [15:0] sample_c;
    logic signed [15:0] sample_d;
    logic signed [20:0] wide_a;
    logic signed [20:0] wide_b;
    logic signed [20:0] wide_c;
    logic signed [20:0] wide_d;
    logic signed [20:0] coef_3;
    logic signed [20:0] coef_2;
    logic signed [20:0] coef_1;

    always_ff @(posedge clk) begin
        if (read_3) begin
            sample_a <= sample_b;
            sample_b <= sample_c;
            sample_c <= sample_d;
            sample_d <= $signed(buf_a_rdata);
        end
    end

    assign wide_a = 21'(sample_a);
    assign wide_b = 21'(sample_b);
    assign wide_c = 21'(sample_c);
    assign wide_d = 21'(sample_d);

    always_ff @(posedge clk) begin
        if (slot_cycle == 7'd9) begin
            coef_3 <= (wide_d - wide_a) + 21'sd3 * (wide_b - wide_c);
            coef_2 <= 21'sd3 * (wide_a + wide_c) - 21'sd6 * wide_b;
            coef_1 <= 21'sd6 * wide_c - 21'sd2 * wide_a - 21'sd3 * wide_b - wide_d;
        end
    end

    // ------------------------------------------------------------------------
    // Horner evaluation, one multiplier bit per cycle
    // ------------------------------------------------------------------------
    // Each pass computes t + asr(h m, 12) by doubling an accumulator that
    // starts at t, over the 12 bits of m from the top. The last pass uses
    // the 14 bits of 10923 and starts at 2, which becomes the rounding
    // constant 2^15 after 14 doublings.
    logic               stepping;
    logic               loading;
    logic [1:0]         pass;
    logic [3:0]         bit_index;
    logic signed [23:0] multiplicand;
    logic signed [39:0] accumulator;
    logic               multiplier_bit;
    logic signed [39:0] pass_start;
    logic signed [39:0] result_shifted;

    assign multiplier_bit = (pass == 2'd3) ? ONE_SIXTH[bit_index] : fraction[bit_index];
    assign result_shifted = accumulator >>> 16;

    always_comb begin
        case (pass)
            2'd0:    pass_start = 40'(coef_1);
            2'd1:    pass_start = 40'sd6 * 40'(sample_b);
            default: pass_start = 40'sd2;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepping  <= 1'b0;
            loading   <= 1'b0;
            pass      <= 2'd0;
            bit_index <= 4'd0;
            rc_valid  <= 1'b0;
            rc_fresh  <= 1'b0;
            rc_sample <= 16'sd0;
        end else begin
            rc_valid <= 1'b0;
            if (active && (slot_cycle == 7'd10)) begin
                pass      <= 2'd0;
                bit_index <= 4'd11;
                stepping  <= 1'b1;
            end else if (stepping) begin
                if (bit_index == 4'd0) begin
                    stepping <= 1'b0;
                    loading  <= 1'b1;
                end else begin
                    bit_index <= bit_index - 4'd1;
                end
            end else if (loading) begin
                loading <= 1'b0;
                if (pass == 2'd3) begin
                    rc_valid <= 1'b1;
                    rc_fresh <= fresh;
                    if (result_shifted > 40'sd32767) begin
                        rc_sample <= 16'sh7FFF;
                    end else if (result_shifted < -40'sd32768) begin
                        rc_sample <= 16'sh8000;
                    end else begin
                        rc_sample <= result_shifted[15:0];
                    end
                end else begin
                    pass      <= pass + 2'd1;
                    bit_index <= (pass == 2'd2) ? 4'd13 : 4'd11;
                    stepping  <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (active && (slot_cycle == 7'd10)) begin
            multiplicand <= 24'(coef_3);
            accumulator  <= 40'(coef_2);
        end else if (stepping) begin
            if (multiplier_bit) begin
                accumulator <= (accumulator <<< 1) + 40'(multiplicand);
            end else begin
                accumulator <= accumulator <<< 1;
            end
        end else if (loading && (pass != 2'd3)) begin
            multiplicand <= accumulator[35:12];
            accumulator  <= pass_start;
        end
    end

endmodule
