// ============================================================================
// tests_rails.sv : the limits of the FFE taps and of the timing loop
// ============================================================================

    // ========================================================================
    // Test: rails
    // ========================================================================

    // Both spans train on a constant line of RAILS_LEVEL with no echo and the
    // far ends silent. At MU_ECHO 15 the echo step is floor(e / 512), so no
    // echo tap moves and every FFE line sample equals the level once the
    // line is full. Each span first trains with its FFE output below the
    // plausible range (Equalizer, section 3.6.1.4), which fills the line and
    // moves no tap. The host then writes DFE tap D_1 to -(2^23 - 1), whose
    // feedback of -32,768 holds the slicer input above the plausible range,
    // and writes FFE taps whose sum puts the FFE output inside it, with one
    // tap a few units inside a rail and a tap of the opposite rail that
    // cancels it on the constant line. LOOP ki goes to 0 and D_1 back to 0.
    // From then on every FFE tap takes the same step, and the DFE pulls the
    // slicer input toward 16,384 by 96 / 512 of the previous symbol's error
    // per symbol (MU_DFE 13). Below a gain of 1/4 this update, delayed by
    // one symbol, never overshoots, so the error keeps its sign. (At the
    // reset value MU_DFE 12 the gain is 3/8, the slicer input swings past
    // 16,384 within six symbols and the taps step back from the rail.) The
    // detector output, the change of the slicer input, moves the timing
    // loop's offset by 16 times its value with LOOP ki = 0. The span stays
    // in training throughout, since the first slots after an idle period
    // carry samples that are not fresh, which would pass through the FFE
    // line.
    //
    // Span A: FFE output 23,039 above the decision, error +6,655, taps step
    // down, the slicer input falls and the detector outputs are negative.
    // The tap next to the low rail must read -2^23 and TIMING_FREQ
    // 2^24 - 2^15 (Equalizer, section 3.6.1.3, and Timing Recovery,
    // section 3.5.1.4).
    // Span B: FFE output 9,600 below the decision, error -6,784, taps step
    // up, the slicer input rises and the detector outputs are positive. The
    // tap next to the high rail must read 2^23 - 1 and TIMING_FREQ
    // 2^24 + 2^15.
    localparam int          RAILS_LEVEL     = 480;
    localparam logic [31:0] RAILS_MU        = 32'h0000_0DAF;
    localparam logic [31:0] RAILS_LOOP      = 32'h0000_0004;
    localparam logic [11:0] RAILS_DFE_1     = 12'd64;
    localparam logic [31:0] RAILS_DFE_HOLD  = 32'h0080_0001;
    localparam real         RAILS_FILL      = 24.0;
    localparam real         RAILS_TRAINING  = 8.0;
    localparam logic [31:0] RAILS_TAP_HIGH  = 32'h007F_FFFF;
    localparam logic [31:0] RAILS_TAP_LOW   = 32'hFF80_0000;
    localparam logic [31:0] RAILS_FREQ_LOW  = 32'h00FF_8000;
    localparam logic [31:0] RAILS_FREQ_HIGH = 32'h0100_8000;

    // FFE words of each span written while D_1 holds the slicer input, with
    // their values. The last word of each list is the one next to a rail.
    localparam int          RAILS_WORDS_A = 5;
    localparam int          RAILS_WORD_A [RAILS_WORDS_A] = '{0, 1, 2, 3, 31};
    localparam logic [31:0] RAILS_VALUE_A [RAILS_WORDS_A] =
        '{32'h007F_FFFF, 32'h007F_FFFF, 32'h007F_FFFF, 32'h007F_FFFF, 32'h0080_0008};
    localparam int          RAILS_WORDS_B = 3;
    localparam int          RAILS_WORD_B [RAILS_WORDS_B] = '{0, 31, 30};
    localparam logic [31:0] RAILS_VALUE_B [RAILS_WORDS_B] = '{32'h007F_FFFF, 32'h0080_0000, 32'h007F_FFF8};

    task automatic rails_write_taps();
        for (int i = 0; i < RAILS_WORDS_A; i++) begin
            write_reg(SPAN_A, EQ + 12'(RAILS_WORD_A[i]), RAILS_VALUE_A[i]);
        end
        for (int i = 0; i < RAILS_WORDS_B; i++) begin
            write_reg(SPAN_B, EQ + 12'(RAILS_WORD_B[i]), RAILS_VALUE_B[i]);
        end
    endtask

    task automatic test_rails();
        bit          ok;
        logic [31:0] data;
        int          value;

        load_case("workload", ok);
        if (!ok) return;
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        u_adc_a.dc_offset = RAILS_LEVEL;
        u_adc_b.dc_offset = RAILS_LEVEL;
        release_reset(1'b1);
        silence_far_ends();
        enable_spans(2'b11);
        write_reg(SPAN_A, MU, RAILS_MU);
        write_reg(SPAN_B, MU, RAILS_MU);

        // Line fill: span A with no FFE tap (output 0), span B with the
        // cursor alone (output 1,920), both below the plausible range
        write_reg(SPAN_A, EQ + 12'd8, 32'h0);
        set_mode(SPAN_A, MODE_TRAINING);
        set_mode(SPAN_B, MODE_TRAINING);
        wait_symbols(RAILS_FILL);

        // Taps and loop, with the slicer input held above the plausible range
        write_reg(SPAN_A, EQ + RAILS_DFE_1, RAILS_DFE_HOLD);
        write_reg(SPAN_B, EQ + RAILS_DFE_1, RAILS_DFE_HOLD);
        rails_write_taps();
        write_reg(SPAN_A, LOOP, RAILS_LOOP);
        write_reg(SPAN_B, LOOP, RAILS_LOOP);
        write_reg(SPAN_A, EQ + RAILS_DFE_1, 32'h0);
        write_reg(SPAN_B, EQ + RAILS_DFE_1, 32'h0);
        wait_symbols(RAILS_TRAINING);
        set_mode(SPAN_A, MODE_IDLE);
        set_mode(SPAN_B, MODE_IDLE);
        wait_status(SPAN_A, 2, 1'b1, 10.0, "span A not idle after training");
        wait_status(SPAN_B, 2, 1'b1, 10.0, "span B not idle after training");

        // The taps next to the rails and the frequency words
        read_tap(SPAN_A, EQ + 12'(RAILS_WORD_A[RAILS_WORDS_A - 1]), value);
        note($sformatf("span A FFE tap %0d reads %0d", RAILS_WORD_A[RAILS_WORDS_A - 1], value));
        check(32'(value) == RAILS_TAP_LOW,
              $sformatf("span A FFE tap %0d reads %0d, not the low rail %0d",
                        RAILS_WORD_A[RAILS_WORDS_A - 1], value, $signed(RAILS_TAP_LOW)));
        read_tap(SPAN_B, EQ + 12'(RAILS_WORD_B[RAILS_WORDS_B - 1]), value);
        note($sformatf("span B FFE tap %0d reads %0d", RAILS_WORD_B[RAILS_WORDS_B - 1], value));
        check(32'(value) == RAILS_TAP_HIGH,
              $sformatf("span B FFE tap %0d reads %0d, not the high rail %0d",
                        RAILS_WORD_B[RAILS_WORDS_B - 1], value, RAILS_TAP_HIGH));

        // Taps that the training after D_1's return moved away from their
        // written values show that it adapted at all
        read_tap(SPAN_A, EQ + 12'd0, value);
        note($sformatf("span A FFE tap 0 reads %0d", value));
        check(value < 32'sh007F_FFFF - 64, $sformatf("span A FFE tap 0 reads %0d, not moved down", value));
        read_tap(SPAN_B, EQ + 12'd31, value);
        note($sformatf("span B FFE tap 31 reads %0d", value));
        check(value > -32'sh0080_0000 + 64, $sformatf("span B FFE tap 31 reads %0d, not moved up", value));

        read_reg(SPAN_A, TIMING_FREQ, data);
        note($sformatf("span A TIMING_FREQ %08h", data));
        check(data == RAILS_FREQ_LOW,
              $sformatf("span A TIMING_FREQ %08h, not the low limit %08h", data, RAILS_FREQ_LOW));
        read_reg(SPAN_B, TIMING_FREQ, data);
        note($sformatf("span B TIMING_FREQ %08h", data));
        check(data == RAILS_FREQ_HIGH,
              $sformatf("span B TIMING_FREQ %08h, not the high limit %08h", data, RAILS_FREQ_HIGH));
    endtask
