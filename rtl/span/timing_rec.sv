// ============================================================================
// timing_rec.sv : far-end timing interpolator, detector and loop
// ============================================================================

module timing_rec (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] ec_sample,
    input  logic        ec_valid,
    input  logic        ec_fresh,
    input  logic [3:0]  loop_kp,
    input  logic [3:0]  loop_ki,

    input  logic [15:0] ted_value,
    input  logic [15:0] ted_decision,
    input  logic        ted_valid,

    output logic [15:0] tr_sample,
    output logic        tr_valid,
    output logic        tr_half,
    output logic [31:0] timing_freq
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic signed [22:0] OFFSET_LOW   = -23'sd32768;
    localparam logic signed [22:0] OFFSET_HIGH  = 23'sd32768;
    localparam logic signed [26:0] KICK_LOW     = -27'sd1048576;
    localparam logic signed [26:0] KICK_HIGH    = 27'sd1048576;
    localparam logic [4:0]         LAST_STEP    = 5'd29;
    // Holdover average over about 2^8 on-time outputs
    localparam int                 HOLDOVER_SHIFT = 8;

    typedef enum logic [1:0] {
        IDLE,
        TEST,
        RUN
    } state_t;

    // ------------------------------------------------------------------------
    // Microcode
    // ------------------------------------------------------------------------
    // Each output is 30 steps on one 23 x 5 multiply-accumulate. A term
    // adds the four window samples times their weights while the window
    // rotates once. A digit step adds h times four bits of m (or of 10923)
    // and shifts the sum right by 4, so three digits give asr(h m, 12).
    state_t             state;
    logic [4:0]         step;
    logic [11:0]        fraction;
    logic               on_time;
    logic signed [4:0]  weight;
    logic               term_step;
    logic               digit_step;
    logic               clear_step;
    logic               round_step;
    logic               load_step;

    // Step kinds: term, digit, clear, round, load
    logic [4:0] control;

    always_comb begin
        case (step)
            // t3 = -a + 3b - 3c + d
            5'd0:   control = 5'b10100;
            5'd1:   control = 5'b10000;
            5'd2:   control = 5'b10000;
            5'd3:   control = 5'b10001;
            // t2 + asr(h m, 12), t2 = 3a - 6b + 3c
            5'd4:   control = 5'b01100;
            5'd5:   control = 5'b01000;
            5'd6:   control = 5'b01000;
            5'd7:   control = 5'b10000;
            5'd8:   control = 5'b10000;
            5'd9:   control = 5'b10000;
            5'd10:  control = 5'b10001;
            // t1 + asr(h m, 12), t1 = -2a - 3b + 6c - d
            5'd11:  control = 5'b01100;
            5'd12:  control = 5'b01000;
            5'd13:  control = 5'b01000;
            5'd14:  control = 5'b10000;
            5'd15:  control = 5'b10000;
            5'd16:  control = 5'b10000;
            5'd17:  control = 5'b10001;
            // 6b + asr(h m, 12)
            5'd18:  control = 5'b01100;
            5'd19:  control = 5'b01000;
            5'd20:  control = 5'b01000;
            5'd21:  control = 5'b10000;
            5'd22:  control = 5'b10000;
            5'd23:  control = 5'b10000;
            5'd24:  control = 5'b10001;
            // rnd(10923 h, 16), digits 0xB, 0xA, 0xA, 0x2
            5'd25:  control = 5'b01010;
            5'd26:  control = 5'b01000;
            5'd27:  control = 5'b01000;
            5'd28:  control = 5'b01000;
            default: control = 5'b00000;
        endcase
    end

    assign term_step  = control[4];
    assign digit_step = control[3];
    assign clear_step = control[2];
    assign round_step = control[1];
    assign load_step  = control[0];

    // Weights
    always_comb begin
        case (step)
            5'd0:   weight = -5'sd1;
            5'd1:   weight = 5'sd3;
            5'd2:   weight = -5'sd3;
            5'd3:   weight = 5'sd1;
            5'd4:   weight = 5'(fraction[3:0]);
            5'd5:   weight = 5'(fraction[7:4]);
            5'd6:   weight = 5'(fraction[11:8]);
            5'd7:   weight = 5'sd3;
            5'd8:   weight = -5'sd6;
            5'd9:   weight = 5'sd3;
            5'd11:  weight = 5'(fraction[3:0]);
            5'd12:  weight = 5'(fraction[7:4]);
            5'd13:  weight = 5'(fraction[11:8]);
            5'd14:  weight = -5'sd2;
            5'd15:  weight = -5'sd3;
            5'd16:  weight = 5'sd6;
            5'd17:  weight = -5'sd1;
            5'd18:  weight = 5'(fraction[3:0]);
            5'd19:  weight = 5'(fraction[7:4]);
            5'd20:  weight = 5'(fraction[11:8]);
            5'd22:  weight = 5'sd6;
            5'd25:  weight = 5'sd11;
            5'd26:  weight = 5'sd10;
            5'd27:  weight = 5'sd10;
            5'd28:  weight = 5'sd2;
            default: weight = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Sample window
    // ------------------------------------------------------------------------
    // Four term steps rotate the window once, so sample_a presents a, b, c
    // and d in turn and the window is back in place afterwards.
    logic        running;
    logic        rotate;
    logic [15:0] sample_a;
    logic [15:0] sample_b;
    logic [15:0] sample_c;
    logic [15:0] sample_d;

    assign running = (state == RUN);
    assign rotate  = running && term_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_a <= '0;
            sample_b <= '0;
            sample_c <= '0;
            sample_d <= '0;
        end else if (ec_valid || rotate) begin
            sample_a <= sample_b;
            sample_b <= sample_c;
            sample_c <= sample_d;
            sample_d <= ec_valid ? ec_sample : sample_a;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply-accumulate
    // ------------------------------------------------------------------------
    // h wraps at 23 bits and the final sum is exact, as in the Horner form.
    logic signed [22:0] horner;
    logic signed [22:0] operand;
    logic signed [27:0] product;
    logic signed [27:0] addend;
    logic signed [27:0] sum;
    logic signed [27:0] accumulator;
    logic signed [27:0] accumulator_next;

    assign operand = term_step ? 23'($signed(sample_a)) : horner;
    booth_multiply #(
        .A_WIDTH (23),
        .B_WIDTH (5)
    ) u_multiply (
        .a       (operand),
        .b       (weight),
        .product (product)
    );

    always_comb begin
        if (round_step) begin
            addend = 28'sd32768;
        end else if (clear_step) begin
            addend = '0;
        end else begin
            addend = accumulator;
        end
    end

    assign sum              = addend + product;
    assign accumulator_next = digit_step ? (sum >>> 4) : sum;

    always_ff @(posedge clk) begin
        if (running) begin
            accumulator <= accumulator_next;
            if (load_step) begin
                horner <= 23'(accumulator_next);
            end
        end
    end

    // Output saturation
    logic signed [15:0] sample_next;

    always_comb begin
        if (accumulator > 28'sd32767) begin
            sample_next = 16'sh7FFF;
        end else if (accumulator < -28'sd32768) begin
            sample_next = 16'sh8000;
        end else begin
            sample_next = accumulator[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic [25:0]        phase;
    logic signed [16:0] freq_offset;
    logic               half;
    logic               instant_due;
    logic               pop_entry;
    logic               output_step;

    assign instant_due = (phase[25:24] == 2'd0);
    assign pop_entry   = running && (step == 5'd0) && on_time;
    assign output_step = running && (step == LAST_STEP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            step     <= '0;
            fraction <= '0;
            on_time  <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (ec_valid) begin
                        state <= TEST;
                    end
                end
                TEST: begin
                    if (instant_due) begin
                        state    <= RUN;
                        step     <= '0;
                        fraction <= phase[23:12];
                        on_time  <= !half;
                    end else begin
                        state <= IDLE;
                    end
                end
                default: begin
                    step <= step + 5'd1;
                    if (step == LAST_STEP) begin
                        state <= TEST;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Loop filter
    // ------------------------------------------------------------------------
    // The frequency word is kept as its offset from one input period, which
    // the limit of +-2^15 keeps within 17 bits.
    logic               entry_valid;
    logic signed [17:0] entry_tau;
    logic               head_valid;
    logic signed [17:0] head_tau;
    logic signed [16:0] offset_new;
    logic signed [21:0] kick;
    logic [25:0]        advance;
    logic signed [22:0] offset_sum;
    logic signed [26:0] kick_raw;
    logic signed [21:0] tau_integral;
    logic signed [26:0] tau_proportional;

    assign tau_integral     = 22'(entry_tau) <<< 4;
    assign tau_proportional = 27'(entry_tau) <<< 9;
    assign offset_sum       = 23'(freq_offset) + 23'(tau_integral >>> loop_ki);
    assign kick_raw         = tau_proportional >>> loop_kp;

    always_ff @(posedge clk) begin
        if (pop_entry) begin
            entry_valid <= head_valid;
            entry_tau   <= head_tau;
        end
        if (running && step == 5'd1) begin
            if (offset_sum < OFFSET_LOW) begin
                offset_new <= 17'(OFFSET_LOW);
            end else if (offset_sum > OFFSET_HIGH) begin
                offset_new <= 17'(OFFSET_HIGH);
            end else begin
                offset_new <= 17'(offset_sum);
            end
            if (kick_raw < KICK_LOW) begin
                kick <= 22'(KICK_LOW);
            end else if (kick_raw > KICK_HIGH) begin
                kick <= 22'(KICK_HIGH);
            end else begin
                kick <= 22'(kick_raw);
            end
        end
        if (running && step == 5'd2) begin
            if (on_time && entry_valid) begin
                advance <= 26'h100_0000 + 26'(offset_new) + 26'(kick);
            end else begin
                advance <= 26'h100_0000 + 26'(freq_offset);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Holdover frequency
    // ------------------------------------------------------------------------
    // While the entries are empty the NCO runs at the average of the loop's
    // offset, not at its last value. The loop can still be settling from
    // the entry to data mode, and a hold of a few hundred symbols at that
    // value leaves a phase error that the loop does not pull back.
    logic signed [16+HOLDOVER_SHIFT:0] holdover_sum;
    logic signed [16:0]                holdover;

    assign holdover = holdover_sum[16+HOLDOVER_SHIFT:HOLDOVER_SHIFT];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdover_sum <= '0;
        end else if (output_step && on_time && entry_valid) begin
            holdover_sum <= holdover_sum + (17+HOLDOVER_SHIFT)'(offset_new)
                          - (17+HOLDOVER_SHIFT)'(holdover);
        end
    end

    // ------------------------------------------------------------------------
    // NCO and output
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= '0;
            freq_offset <= '0;
            half        <= 1'b0;
            tr_sample   <= '0;
            tr_valid    <= 1'b0;
            tr_half     <= 1'b0;
        end else begin
            tr_valid <= 1'b0;
            if (output_step) begin
                tr_sample <= sample_next;
                tr_valid  <= 1'b1;
                tr_half   <= half;
                half      <= !half;
                phase     <= phase + advance;
                if (on_time && entry_valid) begin
                    freq_offset <= offset_new;
                end else if (on_time) begin
                    freq_offset <= holdover;
                end
            end else if (state == TEST && !instant_due) begin
                phase <= phase - 26'h100_0000;
            end
        end
    end

    // 2^24 plus the offset, by wiring alone within the limit of +-2^15
    assign timing_freq = {7'b0000000, !freq_offset[16], {8{freq_offset[16]}}, freq_offset[15:0]};

    // ------------------------------------------------------------------------
    // Timing error detector
    // ------------------------------------------------------------------------
    // Ten add steps, most significant bit first, form v[m] o[m-1] - v[m-1]
    // o[m]. Even steps double the sum and add v[m] at a set bit of o[m-1],
    // odd steps subtract v[m-1] at a set bit of o[m]. Bit 4 has weight -16,
    // so its signs are swapped. The slicer holds v[m] and o[m] until the
    // next symbol, which is more than ten cycles away.
    logic signed [15:0] prev_value;
    logic signed [4:0]  prev_level;
    logic signed [4:0]  level;
    logic [3:0]         ted_count;
    logic               ted_busy;
    logic               ted_odd;
    logic [2:0]         ted_bit;
    logic               ted_take;
    logic               ted_negate;
    logic signed [20:0] ted_operand;
    logic signed [20:0] ted_base;
    logic signed [20:0] ted_sum;
    logic signed [20:0] ted_next;
    logic               tau_push;
    logic               tau_fresh;

    assign level       = $signed(ted_decision[15:11]);
    assign ted_odd     = ted_count[0];
    assign ted_bit     = 3'd4 - 3'(ted_count[3:1]);
    assign ted_take    = ted_odd ? level[ted_bit] : prev_level[ted_bit];
    assign ted_negate  = ted_odd ^ (ted_bit == 3'd4);
    assign ted_operand = ted_odd ? 21'(prev_value) : 21'($signed(ted_value));
    assign ted_base    = ted_odd ? ted_sum : (ted_count == 4'd0) ? 21'sd0 : (ted_sum <<< 1);
    assign ted_next    = !ted_take ? ted_base
                       : ted_negate ? ted_base - ted_operand : ted_base + ted_operand;

    always_ff @(posedge clk) begin
        if (ted_busy) begin
            ted_sum <= ted_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_value <= '0;
            prev_level <= '0;
            ted_count  <= '0;
            ted_busy   <= 1'b0;
            tau_push   <= 1'b0;
            tau_fresh  <= 1'b0;
        end else begin
            tau_push <= 1'b0;
            if (ted_valid) begin
                ted_busy  <= 1'b1;
                ted_count <= '0;
                tau_fresh <= ec_fresh;
            end else if (ted_busy) begin
                ted_count <= ted_count + 4'd1;
                if (ted_count == 4'd9) begin
                    ted_busy   <= 1'b0;
                    tau_push   <= 1'b1;
                    prev_value <= $signed(ted_value);
                    prev_level <= level;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Detector queue
    // ------------------------------------------------------------------------
    // Three empty entries after reset delay every detector output by three
    // on-time outputs, so the loop does not depend on the equalizer schedule.
    logic [18:0] queue_entry [4];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic [2:0]  queue_count;

    assign head_valid = queue_entry[queue_read][18];
    assign head_tau   = $signed(queue_entry[queue_read][17:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                queue_entry[i] <= '0;
            end
            queue_read  <= 2'd0;
            queue_write <= 2'd3;
            queue_count <= 3'd3;
        end else begin
            if (tau_push) begin
                queue_entry[queue_write] <= {tau_fresh, 18'(ted_sum >>> 3)};
                queue_write              <= queue_write + 2'd1;
            end
            if (pop_entry) begin
                queue_read <= queue_read + 2'd1;
            end
            if (tau_push && !pop_entry) begin
                queue_count <= queue_count + 3'd1;
            end else if (pop_entry && !tau_push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        assert (!(pop_entry && queue_count == 3'd0))
            else $error("timing_rec: detector output late for its on-time output");
        assert (!(tau_push && !pop_entry && queue_count == 3'd4))
            else $error("timing_rec: detector queue overflow");
        assert (!(ec_valid && state != IDLE))
            else $error("timing_rec: input sample during interpolation");
        assert (!(ted_valid && ted_busy))
            else $error("timing_rec: detector strobe while the detector is busy");
    end

endmodule
