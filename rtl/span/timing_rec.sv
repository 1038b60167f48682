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
    localparam logic signed [14:0] SCALE_SIXTH  = 15'sd10923;

    typedef enum logic [1:0] {
        IDLE,
        TERMS,
        HORNER
    } state_t;

    // ------------------------------------------------------------------------
    // Sample window
    // ------------------------------------------------------------------------
    logic signed [15:0] sample_a;
    logic signed [15:0] sample_b;
    logic signed [15:0] sample_c;
    logic signed [15:0] sample_d;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_a <= '0;
            sample_b <= '0;
            sample_c <= '0;
            sample_d <= '0;
        end else if (ec_valid) begin
            sample_a <= sample_b;
            sample_b <= sample_c;
            sample_c <= sample_d;
            sample_d <= ec_sample;
        end
    end

    // Cubic terms
    logic signed [19:0] term1_next;
    logic signed [19:0] term2_next;
    logic signed [19:0] term3_next;
    logic signed [19:0] a_ext;
    logic signed [19:0] b_ext;
    logic signed [19:0] c_ext;
    logic signed [19:0] d_ext;

    assign a_ext = 20'(sample_a);
    assign b_ext = 20'(sample_b);
    assign c_ext = 20'(sample_c);
    assign d_ext = 20'(sample_d);

    assign term3_next = d_ext - a_ext + 20'sd3 * (b_ext - c_ext);
    assign term2_next = 20'sd3 * (a_ext + c_ext) - 20'sd6 * b_ext;
    assign term1_next = 20'sd6 * c_ext - 20'sd2 * a_ext - 20'sd3 * b_ext - d_ext;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    state_t             state;
    logic [2:0]         step;
    logic [25:0]        phase;
    logic signed [16:0] freq_offset;
    logic               half;
    logic [11:0]        fraction;
    logic               on_time;
    logic signed [19:0] term3;
    logic               instant_due;
    logic               pop_entry;

    assign instant_due = (phase[25:24] == 2'd0);
    assign pop_entry   = (state == HORNER) && (step == 3'd0) && on_time;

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
                        state <= TERMS;
                    end
                end
                TERMS: begin
                    if (instant_due) begin
                        state    <= HORNER;
                        step     <= '0;
                        fraction <= phase[23:12];
                        on_time  <= !half;
                    end else begin
                        state <= IDLE;
                    end
                end
                default: begin
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= TERMS;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == TERMS) begin
            term3 <= term3_next;
        end
    end

    // ------------------------------------------------------------------------
    // Horner evaluation
    // ------------------------------------------------------------------------
    // Step 0, 2 and 4 multiply by the fraction, step 6 scales by 1/6. The
    // product register sits between the multiplier and every adder.
    logic signed [22:0] horner;
    logic signed [22:0] multiplicand;
    logic signed [14:0] multiplier;
    logic signed [37:0] product;
    logic signed [22:0] product_shifted;
    logic signed [37:0] product_rounded;
    logic signed [21:0] sample_wide;
    logic signed [15:0] sample_next;
    logic signed [22:0] horner_term;
    logic signed [22:0] horner_next;

    assign multiplicand    = (step == 3'd0) ? 23'(term3) : horner;
    assign multiplier      = (step == 3'd6) ? SCALE_SIXTH : $signed({3'b000, fraction});
    assign product_shifted = 23'(product >>> 12);
    assign product_rounded = product + 38'sd32768;
    assign sample_wide     = 22'(product_rounded >>> 16);

    // The window holds still while an output is formed, so t2, t1 and 6b are
    // taken straight from it into one adder.
    always_comb begin
        case (step)
            3'd1:    horner_term = 23'(term2_next);
            3'd3:    horner_term = 23'(term1_next);
            default: horner_term = 23'(b_ext) * 23'sd6;
        endcase
    end

    assign horner_next = horner_term + product_shifted;

    always_comb begin
        if (sample_wide > 22'sd32767) begin
            sample_next = 16'sh7FFF;
        end else if (sample_wide < -22'sd32768) begin
            sample_next = 16'sh8000;
        end else begin
            sample_next = sample_wide[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (state == HORNER) begin
            case (step)
                3'd0, 3'd2, 3'd4, 3'd6: begin
                    product <= multiplicand * 38'(multiplier);
                end
                3'd1, 3'd3, 3'd5: begin
                    horner <= horner_next;
                end
                default: begin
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
        if (state == HORNER && step == 3'd1) begin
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
        if (state == HORNER && step == 3'd2) begin
            if (on_time && entry_valid) begin
                advance <= 26'h100_0000 + 26'(offset_new) + 26'(kick);
            end else begin
                advance <= 26'h100_0000 + 26'(freq_offset);
            end
        end
    end

    // ------------------------------------------------------------------------
    // NCO and output
    // ------------------------------------------------------------------------
    logic output_step;

    assign output_step = (state == HORNER) && (step == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= '0;
            freq_offset <= '0;
            half      <= 1'b0;
            tr_sample <= '0;
            tr_valid  <= 1'b0;
            tr_half   <= 1'b0;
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
                end
            end else if (state == TERMS && !instant_due) begin
                phase <= phase - 26'h100_0000;
            end
        end
    end

    // 2^24 plus the offset, by wiring alone within the limit of +-2^15
    assign timing_freq = {7'b0000000, !freq_offset[16], {8{freq_offset[16]}}, freq_offset[15:0]};

    // ------------------------------------------------------------------------
    // Timing error detector
    // ------------------------------------------------------------------------
    // One 16 x 5 product per cycle: v[m] o[m-1] in the cycle of ted_valid,
    // then v[m-1] o[m], then the difference. The slicer holds its outputs
    // until the next symbol.
    logic signed [15:0] prev_value;
    logic signed [4:0]  prev_level;
    logic signed [4:0]  level;
    logic signed [15:0] ted_operand;
    logic signed [4:0]  ted_scale;
    logic signed [20:0] ted_product;
    logic signed [20:0] first_product;
    logic signed [20:0] second_product;
    logic signed [20:0] ted_difference;
    logic signed [17:0] tau_next;
    logic signed [17:0] tau;
    logic               tau_step;
    logic               tau_last;
    logic               tau_push;
    logic               tau_fresh;

    assign level          = $signed(ted_decision[15:11]);
    assign ted_operand    = tau_step ? prev_value : $signed(ted_value);
    assign ted_scale      = tau_step ? level : prev_level;
    assign ted_product    = 21'(ted_operand) * 21'(ted_scale);
    assign ted_difference = first_product - second_product;
    assign tau_next       = 18'(ted_difference >>> 3);

    always_ff @(posedge clk) begin
        if (ted_valid) begin
            first_product <= ted_product;
        end
        if (tau_step) begin
            second_product <= ted_product;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_value <= '0;
            prev_level <= '0;
            tau_step   <= 1'b0;
            tau_last   <= 1'b0;
            tau_push   <= 1'b0;
            tau_fresh  <= 1'b0;
            tau        <= '0;
        end else begin
            tau_step <= ted_valid;
            tau_last <= tau_step;
            tau_push <= tau_last;
            if (ted_valid) begin
                tau_fresh <= ec_fresh;
            end
            if (tau_step) begin
                prev_value <= $signed(ted_value);
                prev_level <= level;
            end
            if (tau_last) begin
                tau <= tau_next;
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
                queue_entry[queue_write] <= {tau_fresh, tau};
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
    end

endmodule
