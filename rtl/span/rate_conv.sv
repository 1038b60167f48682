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
    localparam logic [31:0]        NOMINAL_FREQ       = 32'd33209274;
    localparam logic [31:0]        TARGET_LAG         = 32'h0380_0000;
    localparam logic signed [31:0] WINDOW             = 32'sh0080_0000;
    // ADC samples per core cycle, 2.048 / 115.88 in 0.24
    localparam logic [18:0]        CYCLE_FRACTION     = 19'd296512;
    // The same in 2^-18 samples, and its value at the elapsed limits of 56
    // (one sample interval) and 255 (through a hold)
    localparam logic [20:0]        ELAPSED_STEP       = 21'(CYCLE_FRACTION >> 6);
    localparam logic [20:0]        ELAPSED_SAMPLE     = 21'd56 * ELAPSED_STEP;
    localparam logic [20:0]        ELAPSED_HOLD       = 21'd255 * ELAPSED_STEP;
    // Loop integrator limit, 2^17 in 2^-24 units with 8 guard bits
    localparam logic signed [26:0] OFFSET_LIMIT       = 27'sd33554432;
    // 10923 with its 14 bits in reverse order
    localparam logic [13:0]        ONE_SIXTH_REVERSED = 14'd13653;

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
    // elapsed is kept as its product with the step of one cycle, so the
    // write position needs no multiplier.
    // Outside a hold elapsed stops at one sample interval. W then stays
    // below w + 1 when a sample goes missing, so the fill loop cannot move
    // pos onto the unwritten word w.
    logic [7:0]  write_addr;
    logic [23:0] write_fraction;
    logic [20:0] elapsed_position;
    logic        hold_before;
    logic        resume;
    logic        resume_write;
    logic [31:0] freq;
    logic        advance;
    logic [31:0] write_position;
    logic [7:0]  resume_addr;
    logic [31:0] loop_sum;
    logic [20:0] elapsed_limit;

    assign advance        = active && (slot_cycle == 7'd3);
    assign elapsed_limit  = (adc_hold || resume) ? ELAPSED_HOLD : ELAPSED_SAMPLE;
    assign write_position = {write_addr, write_fraction} + {5'd0, elapsed_position, 6'd0};
    assign resume_addr    = write_position[31:24] - 8'(!write_position[23]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_b_write      <= 1'b0;
            resume_write     <= 1'b0;
            resume           <= 1'b0;
            write_addr       <= 8'd0;
            write_fraction   <= 24'd0;
            elapsed_position <= 21'd0;
            hold_before      <= 1'b0;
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
                elapsed_position <= 21'd0;
            end else if (buf_b_write) begin
                write_addr       <= buf_b_addr + 8'd1;
                write_fraction   <= 24'd0;
                elapsed_position <= 21'd0;
            end else if (adc_hold && advance && !hold_before) begin
                {write_addr, write_fraction} <= write_position;
                elapsed_position             <= 21'd0;
            end else if (adc_hold && advance) begin
                {write_addr, write_fraction} <= loop_sum;
                elapsed_position             <= 21'd0;
            end else if (elapsed_position < elapsed_limit) begin
                elapsed_position <= elapsed_position + ELAPSED_STEP;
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
    // Lag measurement and loop adder
    // ------------------------------------------------------------------------
    // One adder forms E in slot cycle 0, pos + E in slot cycle 1,
    // w.w_frac + f in slot cycle 3 and pos + f in slot cycle 4.
    logic [31:0]        position;
    logic signed [31:0] lag_error;
    logic signed [26:0] offset;
    logic               integral_shifting;
    logic [31:0]        loop_a;
    logic [31:0]        loop_b;
    logic               lag_stalled;
    logic               lag_cycle;
    logic               recenter_cycle;
    logic               hold_cycle;

    // Adder selects decoded from symbol_cycle itself, to keep them off the
    // slot cycle subtractor
    assign lag_cycle      = (symbol_cycle == 8'd0) || (symbol_cycle == 8'd112);
    assign recenter_cycle = (symbol_cycle == 8'd1) || (symbol_cycle == 8'd113);
    assign hold_cycle     = (symbol_cycle == 8'd3) || (symbol_cycle == 8'd115);

    assign loop_a   = lag_cycle  ? write_position - TARGET_LAG
                    : hold_cycle ? {write_addr, write_fraction}
                    :              position;
    assign loop_b   = lag_cycle      ? ~position
                    : recenter_cycle ? lag_error
                    :                  freq;
    assign loop_sum = loop_a + loop_b + 32'(lag_cycle);

    always_ff @(posedge clk) begin
        if (slot_cycle == 7'd0) begin
            lag_error   <= $signed(loop_sum);
            lag_stalled <= (elapsed_position == ELAPSED_SAMPLE);
        end else if (integral_shifting) begin
            lag_error <= lag_error >>> 1;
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
    logic                decide;
    logic signed [18:0]  proportional;
    logic signed [31:0]  base_freq;
    logic [31:0]         freq_next;
    logic                unused_round;
    logic                recenter_due;
    logic                recenter_finish;

    assign decide          = active && (slot_cycle == 7'd1);
    assign in_window       = (lag_error >= -WINDOW) && (lag_error < WINDOW);
    assign recenter_finish = recenter_due && !lag_stalled;
    assign loop_run        = started && fresh && !adc_hold && in_window && !recenter_finish;
    assign recenter        = !started || (!adc_hold && (!in_window || recenter_finish));
    assign base_freq       = $signed(NOMINAL_FREQ) + 32'(offset >>> 8);

    // The proportional term is only used inside the window, where E fits in
    // 24 bits. rnd(E, 6 + s) is formed as ((E >>> (5 + s)) + 1) >>> 1, with
    // the 1 and the last shift folded into the frequency adder.
    assign proportional = $signed(lag_error[23:5]) >>> rc_shift;
    assign {freq_next, unused_round} = {base_freq, 1'b1} + 33'(loop_run ? proportional : 19'sd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= NOMINAL_FREQ;
        end else if (decide) begin
            freq <= freq_next;
        end
    end

    // A lag measured while elapsed stands at its limit lacks the time by
    // which the stream is late, so a recenter on it moves pos too little.
    // The next slot whose W has moved again recenters once more for the
    // rest, which would otherwise lie inside the window and pull f.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recenter_due <= 1'b0;
        end else if (!active || adc_hold) begin
            recenter_due <= 1'b0;
        end else if (decide) begin
            recenter_due <= lag_stalled && (recenter || recenter_due);
        end
    end

    // Integrator update, serial over the slot
    // E is shifted right one bit per cycle in lag_error from slot cycle 2,
    // 5 + 2 s times, and D takes the rounded sum in slot cycle 40.
    logic               track;
    logic [3:0]         track_shift;
    logic               integral_update;
    logic signed [26:0] offset_next;

    assign integral_shifting = track && (slot_cycle >= 7'd2)
                            && (slot_cycle < 7'd7 + 7'({track_shift, 1'b0}));
    assign integral_update   = active && track && (slot_cycle == 7'd40);
    assign offset_next       = offset + $signed(lag_error[27:1]) + 27'(lag_error[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track       <= 1'b0;
            track_shift <= 4'd0;
        end else if (decide) begin
            track       <= loop_run;
            track_shift <= rc_shift;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 27'sd0;
        end else if (integral_update) begin
            if (offset_next > OFFSET_LIMIT) begin
                offset <= OFFSET_LIMIT;
            end else if (offset_next < -OFFSET_LIMIT) begin
                offset <= -OFFSET_LIMIT;
            end else begin
                offset <= offset_next;
            end
        end
    end

    assign rc_freq = freq;

    // Read position: recentered in slot cycle 1, advanced in slot cycle 4
    logic position_advance;

    assign position_advance = active && (slot_cycle == 7'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 32'd0;
        end else if ((decide && recenter) || position_advance) begin
            position <= loop_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Start and freshness
    // ------------------------------------------------------------------------
    // The oldest sample a is new once i - 1 - first_new, modulo 256, is
    // below 128. Until the first sample after a hold is written, W runs on
    // alone and can carry i - 1 past first_new, so freshness waits for it.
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
            end else if ((slot_cycle == 7'd2) && fresh_reached && !resume) begin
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
    // One adder builds t3, t2, t1 and 6 b in the term register, a term of
    // one or two times a sample per cycle, and adds each of t2, t1 and 6 b
    // to a Horner pass result as it is loaded. t3 uses the read data of
    // slot cycles 5 to 8 directly, so it is ready for the first pass.
    localparam logic [2:0] SOURCE_READ = 3'd0;
    localparam logic [2:0] SOURCE_A    = 3'd1;
    localparam logic [2:0] SOURCE_B    = 3'd2;
    localparam logic [2:0] SOURCE_C    = 3'd3;
    localparam logic [2:0] SOURCE_D    = 3'd4;

    logic signed [15:0] sample_a;
    logic signed [15:0] sample_b;
    logic signed [15:0] sample_c;
    logic signed [15:0] sample_d;
    logic               loading;
    logic [1:0]         pass;
    logic signed [24:0] accumulator;
    logic               term_step;
    logic               term_first;
    logic               term_negate;
    logic               term_double;
    logic [2:0]         term_source;
    logic signed [15:0] term_sample;
    logic signed [23:0] term_addend;
    logic signed [23:0] term_base;
    logic signed [23:0] term_sum;
    logic signed [19:0] term;
    logic               pass_load;

    always_ff @(posedge clk) begin
        if (read_3) begin
            sample_a <= sample_b;
            sample_b <= sample_c;
            sample_c <= sample_d;
            sample_d <= $signed(buf_a_rdata);
        end
    end

    // Term schedule: step, first, negate, double, source
    always_comb begin
        case (slot_cycle)
            // t3 = -a + 3 b - 3 c + d
            7'd5:    {term_step, term_first, term_negate, term_double, term_source} = {4'b1110, SOURCE_READ};
            7'd6:    {term_step, term_first, term_negate, term_double, term_source} = {4'b1000, SOURCE_READ};
            7'd7:    {term_step, term_first, term_negate, term_double, term_source} = {4'b1010, SOURCE_READ};
            7'd8:    {term_step, term_first, term_negate, term_double, term_source} = {4'b1000, SOURCE_READ};
            7'd9:    {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_B};
            7'd10:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1011, SOURCE_C};
            // t2 = 3 a - 6 b + 3 c
            7'd11:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1100, SOURCE_A};
            7'd12:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_A};
            7'd13:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1011, SOURCE_B};
            7'd14:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1011, SOURCE_B};
            7'd15:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1011, SOURCE_B};
            7'd16:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1000, SOURCE_C};
            7'd17:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_C};
            // t1 = -2 a - 3 b + 6 c - d
            7'd24:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1111, SOURCE_A};
            7'd25:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1010, SOURCE_B};
            7'd26:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1011, SOURCE_B};
            7'd27:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_C};
            7'd28:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_C};
            7'd29:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_C};
            7'd30:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1010, SOURCE_D};
            // 6 b
            7'd37:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1101, SOURCE_B};
            7'd38:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_B};
            7'd39:   {term_step, term_first, term_negate, term_double, term_source} = {4'b1001, SOURCE_B};
            default: {term_step, term_first, term_negate, term_double, term_source} = {4'b0000, SOURCE_READ};
        endcase
    end

    always_comb begin
        case (term_source)
            SOURCE_A: term_sample = sample_a;
            SOURCE_B: term_sample = sample_b;
            SOURCE_C: term_sample = sample_c;
            SOURCE_D: term_sample = sample_d;
            default:  term_sample = $signed(buf_a_rdata);
        endcase
    end

    assign pass_load   = loading && (pass != 2'd3);
    assign term_base   = term_first ? 24'sd0 : 24'(term);
    assign term_addend = pass_load   ? accumulator[23:0]
                       : term_double ? 24'(term_sample) <<< 1
                       :               24'(term_sample);
    assign term_sum    = term_base + (term_negate ? ~term_addend : term_addend) + 24'(term_negate);

    always_ff @(posedge clk) begin
        if (term_step) begin
            term <= term_sum[19:0];
        end
    end

    // ------------------------------------------------------------------------
    // Horner evaluation, one multiplier bit per cycle
    // ------------------------------------------------------------------------
    // Each pass takes the bits of m from the bottom and halves the
    // accumulator after each add, which leaves floor(h m / 2^12) after 12
    // bits. The loaded result is t + asr(h m, 12). The last pass uses the 14
    // bits of 10923 and starts at 2^15, and two more halvings give
    // rnd(10923 h, 16). Every sum fits in 25 bits for any 24-bit h.
    logic               stepping;
    logic [3:0]         bit_index;
    logic signed [23:0] multiplicand;
    logic               multiplier_bit;
    logic [11:0]        fraction_reversed;
    logic signed [24:0] accumulator_sum;
    logic signed [22:0] result_shifted;

    assign fraction_reversed = {fraction[0], fraction[1], fraction[2],  fraction[3],
                                fraction[4], fraction[5], fraction[6],  fraction[7],
                                fraction[8], fraction[9], fraction[10], fraction[11]};
    assign multiplier_bit    = (pass == 2'd3) ? ONE_SIXTH_REVERSED[bit_index] : fraction_reversed[bit_index];
    assign accumulator_sum   = accumulator + (multiplier_bit ? 25'(multiplicand) : 25'sd0);
    assign result_shifted    = 23'(accumulator >>> 2);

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
                    // A slot that is not fresh reads words from before the
                    // hold or start, which would be decoded a second time.
                    if (!fresh) begin
                        rc_sample <= 16'sd0;
                    end else if (result_shifted > 23'sd32767) begin
                        rc_sample <= 16'sh7FFF;
                    end else if (result_shifted < -23'sd32768) begin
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
            multiplicand <= term_sum;
            accumulator  <= 25'sd0;
        end else if (stepping) begin
            accumulator <= accumulator_sum >>> 1;
        end else if (pass_load) begin
            multiplicand <= term_sum;
            accumulator  <= (pass == 2'd2) ? 25'sd32768 : 25'sd0;
        end
    end

endmodule
