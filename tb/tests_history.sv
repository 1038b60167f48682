// ============================================================================
// tests_history.sv : transmit history, training gate and BIST reset tests
// ============================================================================

    // ========================================================================
    // Chained tests
    // ========================================================================

    // +then=NAME[,NAME] runs further tests after the run's own test in the
    // same simulation, so that the bench keeps to its number of runs. Each
    // starts as a run does: rst_n low, the clocks restarted from time 0 of
    // a new base, and the bench models back in their start state. A test
    // that is followed must leave no process of its own running, such as a
    // pending host schedule, and must not switch to the tester clock.
    string chain [$];
    int    chain_done;
    bit    chain_stopped;
    event  chain_step;

    initial begin
        string text;
        string name;
        chain_done    = 0;
        chain_stopped = 1'b0;
        if ($value$plusargs("then=%s", text)) begin
            name = "";
            for (int i = 0; i <= text.len(); i++) begin
                if (i == text.len() || text[i] == ",") begin
                    if (name.len() > 0) chain.push_back(name);
                    name = "";
                end else begin
                    name = {name, string'(text[i])};
                end
            end
        end
    end

    function automatic real chained_symbols(string name);
        case (name)
            "history":     return 3500.0;
            "history_gap": return 1400.0;
            "echo_lms":    return 3000.0;
            "gate":        return 3200.0;
            "bist_reset":  return 1200.0;
            "reenable":    return 4500.0;
            "return_data": return 4500.0;
            "adc_hold":    return 5000.0;
            "adc_drop":    return 3000.0;
            "echo_gap":    return 1500.0;
            "rails":       return 400.0;
            default:       return -1.0;
        endcase
    endfunction

    initial begin
        #2;
        foreach (chain[i]) begin
            if (chained_symbols(chain[i]) < 0.0) begin
                fail($sformatf("unknown test %s in +then", chain[i]));
                chain_stopped = 1'b1;
                finish_run();
            end
        end
    end

    // Called first in finish_run: starts the next chained test instead of
    // ending the run
    task automatic chain_next(output bit started_next);
        started_next = 1'b0;
        if (!chain_stopped && chain_done < chain.size()) begin
            if (tester_clock) begin
                fail($sformatf("test %s ends on the tester clock, so %s cannot follow it",
                               test_name, chain[chain_done]));
                return;
            end
            test_name = chain[chain_done];
            chain_done++;
            chain_restart();
            note($sformatf("chained test %s, clocks from a time base at %0.0f ns", test_name,
                           clock_base_ns));
            started_next = 1'b1;
            -> chain_step;
        end
    endtask

    // rst_n falls while the clocks run, as the first one does after time 0
    // in a run. The clocks then stop low within one ring period, the bench
    // returns to its start state, and the clocks start again from a new
    // base. The test process starts 2 ns after the base, as in a run.
    task automatic chain_restart();
        real now_ns;
        rst_n   = 1'b0;
        started = 1'b0;
        $assertoff(0, dut);
        clocks_held = 1'b1;
        #(RING_PERIOD_NS + 1.0);

        // Bench models and test state
        u_adc_a.restart();
        u_adc_b.restart();
        u_dac_a.restart();
        u_dac_b.restart();
        u_payload_a.restart();
        u_payload_b.restart();
        conv_period_ns    = CONV_PERIOD_NS;
        history_watch     = 1'b0;
        echo_lms_watch    = 1'b0;
        pattern_watch     = 1'b0;
        pattern_good      = '{0, 0};
        pattern_bad       = '{0, 0};
        irq_allowed       = 1'b0;
        irq_quiet_from_ps = 0;
        irq_rise_ps       = 0;
        training_entry_ps = '{0, 0};

        // New time base on a whole nanosecond
        now_ns        = $realtime;
        clock_base_ns = $ceil(now_ns) + 1.0;
        #(clock_base_ns - now_ns);
        clocks_held = 1'b0;
        #2;
    endtask

    // Returns when the named test is due, and never otherwise
    task automatic wait_due(string name);
        int position;
        if (test_name == name) return;
        position = -1;
        foreach (chain[i]) begin
            if (chain[i] == name && position < 0) position = i;
        end
        if (position < 0) begin
            forever @(chain_step);
        end
        while (chain_done != position + 1) @(chain_step);
    endtask

    // ========================================================================
    // Shared helpers
    // ========================================================================

    // The far-end vectors stop once both drivers have taken their first
    // frame after rst_n, so the lines carry only what the test adds (echo,
    // noise, a constant level).
    task automatic silence_far_ends();
        wait (!u_adc_a.start_pending && !u_adc_b.start_pending);
        u_adc_a.running = 1'b0;
        u_adc_b.running = 1'b0;
    endtask

    // ========================================================================
    // Test: history
    // ========================================================================

    // Span A precodes with P_20 alone, goes from data to idle for a few
    // symbols and back to data. Every data sample plus the precoder sum over
    // the samples actually sent (0 in idle) must be an odd multiple of 128.
    localparam int  HISTORY_TAP        = 20;
    localparam int  HISTORY_TAP_VALUE  = 32'h000C_0000;
    localparam real HISTORY_TRAINING   = 40.0;
    localparam real HISTORY_DATA       = 40.0;
    localparam real HISTORY_IDLE       = 6.0;
    localparam int  HISTORY_LEAST_DATA = 30;

    // A MODE change shows on the DAC within this many symbols of the write
    localparam real HISTORY_WINDOW     = 4.0;

    // Echo probe on a constant line with no echo. At MU_ECHO 15 the step is
    // floor(e / 512), so a level of 0 to 511 moves no tap while the echo
    // estimate is 0. One probe tap of 4.0 in each phase turns any nonzero
    // history sample it reads into an estimate of 4 x, which moves every
    // tap. With a history of transmitted samples the probe and all other
    // taps read only zeros until training reaches them, so no tap may move
    // before then.
    localparam int          ECHO_PROBE_LINE  = 300;
    localparam int          ECHO_PROBE_VALUE = 32'h0010_0000;
    localparam logic [31:0] ECHO_PROBE_MU    = 32'h0000_0CAF;

    // Span A writes taps 0 to 79 and its probe at tap 95, and is read before
    // training reaches tap 79. Span B writes every echo tap after BIST, as
    // the restore of H2R Regenerator Integration Notes, section 9, step 7
    // does, with its probe at tap 191. Its u_eq keeps what BIST left, which
    // does not enter the echo estimate. Read taps are numbered 0 to 383,
    // phase 1 from 192.
    localparam int ECHO_PROBE_LAST [2]  = '{79, 191};
    localparam int ECHO_PROBE_TAP [2]   = '{95, 191};
    localparam int ECHO_PROBE_READS     = 7;
    localparam int ECHO_PROBE_READ_TAP [2][ECHO_PROBE_READS] = '{'{0, 40, 79, 95, 192, 271, 287},
                                                                '{0, 95, 96, 191, 192, 292, 383}};

    // DAC A samples decoded at the pins
    bit          history_watch;
    int          history_mode;
    int          history_old_mode;
    longint      history_change_ps;
    logic [11:0] history_sent [96];
    int          history_symbols;
    int          history_data;
    int          history_data_after;
    int          history_idle_between;
    int          history_bad;
    bit          history_resumed;

    int          history_nibble;
    logic [15:0] history_shift;
    logic [15:0] history_first;
    logic [15:0] history_previous;
    bit          history_have_previous;
    int          history_word_phase;
    int          history_words;

    initial history_watch = 1'b0;

    // Decoding starts on a span that has sent only idle symbols since rst_n
    task automatic history_start();
        history_mode          = MODE_IDLE;
        history_old_mode      = MODE_IDLE;
        history_change_ps     = 0;
        history_symbols       = 0;
        history_data          = 0;
        history_data_after    = 0;
        history_idle_between  = 0;
        history_bad           = 0;
        history_resumed       = 1'b0;
        history_nibble        = 0;
        history_have_previous = 1'b0;
        history_word_phase    = -1;
        history_words         = 0;
        foreach (history_sent[i]) history_sent[i] = '0;
        history_watch         = 1'b1;
    endtask

    // The span can take the new mode before the write's response ends, so
    // both modes are allowed from the start of the write
    task automatic history_set_mode(int mode);
        history_old_mode  = history_mode;
        history_mode      = mode;
        history_change_ps = 64'h7FFF_FFFF_FFFF_FFFF;
        set_mode(SPAN_A, mode);
        history_change_ps = u_ring.request_end_ps;
    endtask

    function automatic bit history_allows(int mode, logic [11:0] sample, bit on_lattice);
        case (mode)
            MODE_IDLE:     return sample == 12'sd0;
            MODE_TRAINING: return sample == 12'sd1024 || sample == -12'sd1024;
            default:       return on_lattice;
        endcase
    endfunction

    // Word pairing as in the DAC monitor: the first word that differs from
    // its predecessor opens a symbol.
    always @(posedge dac_a_clk) begin
        if (history_watch && rst_n) begin
            if (dac_a_frame) begin
                history_shift  = {12'h000, dac_a_data};
                history_nibble = 1;
            end else if (history_nibble >= 1 && history_nibble <= 3) begin
                history_shift  = {history_shift[11:0], dac_a_data};
                history_nibble = history_nibble + 1;
                if (history_nibble == 4) begin
                    history_word(history_shift);
                    history_nibble = 0;
                end
            end
        end
    end

    task automatic history_word(logic [15:0] value);
        history_words++;
        if (history_word_phase < 0 && history_have_previous && value != history_previous) begin
            history_word_phase = history_words % 2;
        end
        if (history_word_phase >= 0) begin
            if (history_words % 2 == history_word_phase) begin
                history_first = value;
            end else begin
                check(value == history_first,
                      $sformatf("span A words %04h and %04h of one symbol differ", history_first, value));
                history_symbol(history_first[15:4]);
            end
        end
        history_previous      = value;
        history_have_previous = 1'b1;
    endtask

    task automatic history_symbol(logic [11:0] sample);
        longint      sum;
        logic [11:0] carried;
        bit          on_lattice;
        bit          settled;
        bit          allowed;

        sum        = longint'(HISTORY_TAP_VALUE) * longint'($signed(history_sent[HISTORY_TAP - 1]));
        carried    = 12'(int'($signed(sample)) + int'((sum + 64'sd2097152) >>> 22));
        on_lattice = carried[7:0] == 8'h80;
        settled    = now_ps() - history_change_ps > longint'(HISTORY_WINDOW * symbol_ns * 1000.0);
        allowed    = history_allows(history_mode, sample, on_lattice)
                  || (!settled && history_allows(history_old_mode, sample, on_lattice));
        history_symbols++;

        if (!allowed) begin
            history_bad++;
            if (history_bad <= 5) begin
                fail($sformatf("span A sends %0d in symbol %0d of MODE %0d, which with x[n-20] = %0d is %0d, not on the precoded PAM16 lattice",
                               $signed(sample), history_symbols, history_mode,
                               $signed(history_sent[HISTORY_TAP - 1]), $signed(carried)));
            end
        end else if (history_mode == MODE_DATA && settled && on_lattice) begin
            history_data++;
            if (history_resumed) history_data_after++;
        end else if (history_mode == MODE_IDLE && settled && history_data > 0 && !history_resumed) begin
            history_idle_between++;
        end

        for (int k = 95; k > 0; k--) begin
            history_sent[k] = history_sent[k - 1];
        end
        history_sent[0] = sample;
    endtask

    // Every echo tap up to last is written 0 and the probe tap of each phase
    // its value, through the tap windows
    task automatic echo_probe_restore(int span);
        for (int phase = 0; phase < 2; phase++) begin
            for (int tap = 0; tap <= ECHO_PROBE_LAST[span]; tap++) begin
                write_reg(span_target(span), echo_address(phase, tap), 32'h0);
            end
            write_reg(span_target(span), echo_address(phase, ECHO_PROBE_TAP[span]), ECHO_PROBE_VALUE);
        end
    endtask

    task automatic echo_probe_check(int span, int deadline);
        int  tap;
        int  phase;
        int  value;
        int  written;
        real symbols;
        for (int i = 0; i < ECHO_PROBE_READS; i++) begin
            phase   = ECHO_PROBE_READ_TAP[span][i] / 192;
            tap     = ECHO_PROBE_READ_TAP[span][i] % 192;
            written = (tap == ECHO_PROBE_TAP[span]) ? ECHO_PROBE_VALUE : 0;
            read_tap(span_target(span), echo_address(phase, tap), value);
            symbols = real'(u_ring.response_start_ps - training_entry_ps[span]) / (symbol_ns * 1000.0);
            check(symbols < real'(deadline),
                  $sformatf("%s tap %0d of phase %0d read %0.1f symbols into training, after symbol %0d",
                            span_name(span_target(span)), tap, phase, symbols, deadline));
            check(value == written,
                  $sformatf("%s echo tap %0d of phase %0d reads %0d %0.1f symbols into training, written %0d",
                            span_name(span_target(span)), tap, phase, value, symbols, written));
        end
    endtask

    task automatic test_history();
        bit          ok;
        logic [31:0] data;

        load_case("workload", ok);
        if (!ok) return;
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        u_adc_a.dc_offset = ECHO_PROBE_LINE;
        u_adc_b.dc_offset = ECHO_PROBE_LINE;
        u_dac_a.suspend();
        release_reset(1'b1);
        history_start();
        silence_far_ends();
        enable_spans(2'b11);

        // Span B BIST, running while span A trains
        write_reg(CHIP, BIST_MODE, 32'h2);
        wait_status(SPAN_B, 3, 1'b1, 10.0, "span B BIST mode not accepted in idle");
        write_reg(SPAN_B, BIST_CTRL, 32'h1);

        // Span A: training, data, a short idle period, data again
        write_reg(SPAN_A, EQ + 12'(255 + HISTORY_TAP), HISTORY_TAP_VALUE);
        history_set_mode(MODE_TRAINING);
        wait_symbols(HISTORY_TRAINING);
        history_set_mode(MODE_DATA);
        wait_symbols(HISTORY_DATA);
        history_set_mode(MODE_IDLE);
        wait_symbols(HISTORY_IDLE);
        history_set_mode(MODE_DATA);
        history_resumed = 1'b1;
        wait_symbols(HISTORY_DATA);
        history_set_mode(MODE_IDLE);
        note($sformatf("span A sent %0d data symbols on the lattice, %0d of them after %0d idle symbols",
                       history_data, history_data_after, history_idle_between));
        check(history_data_after >= HISTORY_LEAST_DATA && history_data >= 2 * HISTORY_LEAST_DATA,
              $sformatf("span A sent %0d data symbols after the idle period, %0d in all",
                        history_data_after, history_data));
        check(history_idle_between >= 3, $sformatf("span A sent %0d idle symbols between the data periods",
                                                   history_idle_between));

        // Span B after BIST
        wait_status(SPAN_B, 5, 1'b1, 100.0, "span B BIST not done");
        expect_reg(SPAN_B, BIST_RESULT, 32'h0, 32'h1F, "span B BIST_RESULT");
        write_reg(CHIP, BIST_MODE, 32'h0);
        wait_status(SPAN_B, 3, 1'b0, 10.0, "span B BIST mode still accepted");

        // Probe taps written, span A idle meanwhile for far more than 192
        // symbols, then both spans train on the constant line
        echo_probe_restore(1);
        echo_probe_restore(0);
        for (int span = 0; span < 2; span++) begin
            write_reg(span_target(span), MU, ECHO_PROBE_MU);
        end
        history_set_mode(MODE_TRAINING);
        training_entry_ps[0] = u_ring.request_end_ps;
        set_mode(SPAN_B, MODE_TRAINING);
        training_entry_ps[1] = u_ring.request_end_ps;
        echo_probe_check(0, ECHO_PROBE_LAST[0]);
        echo_probe_check(1, ECHO_PROBE_LAST[1]);
        read_reg(SPAN_B, ECHO_COUNT, data);
        check(data > 32'd20, $sformatf("span B made %0d echo-cancelled samples in training", data));
        check(u_dac_b.training_checked > 10, "span B training sequence not seen after BIST");
        check(history_bad == 0, $sformatf("%0d span A samples off the precoded lattice", history_bad));
    endtask

    // ========================================================================
    // Test: history_gap
    // ========================================================================

    // Span A precodes with taps that reach back across three gaps in which
    // it sends 0: a short disable, BIST mode left without a run, and a
    // disable longer than the 192 symbols of the history. The DAC monitor
    // keeps the samples sent at the pins, 0 in every gap, and checks each
    // data sample against the precoded lattice.
    localparam int  GAP_TAP_INDEX [3] = '{20, 50, 90};
    localparam int  GAP_TAP_VALUE [3] = '{786432, -786432, 524288};
    localparam real GAP_TRAINING      = 40.0;
    localparam real GAP_DATA          = 100.0;
    localparam int  GAP_LEAST_DATA    = 95;
    localparam real GAP_DISABLE [2]   = '{11.0, 250.0};
    localparam real GAP_BIST          = 3.0;

    // A disable that takes effect in symbol cycles 0 to 5 masks both words
    // of a symbol that the span still sends in data mode, so the line and
    // the span's history would differ in one sample. The disable is placed
    // after the second load of a symbol (cycle 117) instead.
    localparam int  GAP_DISABLE_CYCLE = 160;

    // Data mode for GAP_DATA symbols, then the count of data symbols on the
    // lattice and of DAC failures since the MODE write
    task automatic gap_send_data(string after);
        int checked;
        int errors;
        checked = u_dac_a.data_checked;
        errors  = u_dac_a.error_count;
        set_mode(SPAN_A, MODE_DATA);
        wait_symbols(GAP_DATA);
        checked = u_dac_a.data_checked - checked;
        errors  = u_dac_a.error_count - errors;
        note($sformatf("span A sent %0d data symbols on the precoded lattice after %s, with %0d DAC failures",
                       checked, after, errors));
        check(checked >= GAP_LEAST_DATA && errors == 0,
              $sformatf("span A sent %0d data symbols on the precoded lattice after %s and failed %0d DAC checks",
                        checked, after, errors));
    endtask

    // Idle symbols at the pins since the last stop
    int gap_zeros;

    task automatic gap_stop();
        u_dac_a.announce_stop();
        gap_zeros = u_dac_a.kind_count[0];
    endtask

    task automatic gap_check_zeros(string what, real least);
        int zeros;
        zeros = u_dac_a.kind_count[0] - gap_zeros;
        note($sformatf("span A sent 0 in %0d symbols of %s", zeros, what));
        check(real'(zeros) >= least, $sformatf("span A sent 0 in %0d symbols of %s, not %0.0f", zeros, what, least));
    endtask

    task automatic test_history_gap();
        bit ok;
        int effect_cycle;

        load_case("workload", ok);
        if (!ok) return;
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        release_reset(1'b1);
        silence_far_ends();
        enable_spans(2'b01);
        for (int i = 0; i < 3; i++) begin
            write_reg(SPAN_A, EQ + 12'(255 + GAP_TAP_INDEX[i]), 32'(GAP_TAP_VALUE[i]));
            u_dac_a.set_precoder_tap(GAP_TAP_INDEX[i], GAP_TAP_VALUE[i]);
        end
        set_mode(SPAN_A, MODE_TRAINING);
        wait_symbols(GAP_TRAINING);
        gap_send_data("training");

        // Short disable
        gap_stop();
        write_in_cycle(SPAN_ENABLE, 32'h0, GAP_DISABLE_CYCLE, effect_cycle);
        wait_symbols(GAP_DISABLE[0]);
        enable_spans(2'b01);
        wait_status(SPAN_A, 2, 1'b1, 10.0, "span A not idle after the enable");
        gap_check_zeros("the short disable", GAP_DISABLE[0]);
        gap_send_data("the short disable");

        // BIST mode without a run
        gap_stop();
        set_mode(SPAN_A, MODE_IDLE);
        wait_status(SPAN_A, 2, 1'b1, 10.0, "span A not idle");
        write_reg(CHIP, BIST_MODE, 32'h1);
        wait_status(SPAN_A, 3, 1'b1, 10.0, "span A BIST mode not accepted in idle");
        wait_symbols(GAP_BIST);
        write_reg(CHIP, BIST_MODE, 32'h0);
        wait_status(SPAN_A, 3, 1'b0, 10.0, "span A BIST mode still accepted");
        gap_check_zeros("idle and BIST mode", GAP_BIST);
        gap_send_data("BIST mode");

        // Disable longer than the whole history
        gap_stop();
        write_in_cycle(SPAN_ENABLE, 32'h0, GAP_DISABLE_CYCLE, effect_cycle);
        wait_symbols(GAP_DISABLE[1]);
        enable_spans(2'b01);
        wait_status(SPAN_A, 2, 1'b1, 10.0, "span A not idle after the enable");
        gap_check_zeros("the long disable", GAP_DISABLE[1]);
        gap_send_data("the long disable");

        check(u_dac_a.stops == 3, $sformatf("span A DAC showed %0d of 3 stops", u_dac_a.stops));
    endtask

    // ========================================================================
    // Test: echo_lms
    // ========================================================================

    // Span A trains on a constant line with no echo, is disabled for a few
    // symbols, and trains again. Every echo tap word must then equal
    // sign-data LMS (Design Specification, section 3.4) over the samples
    // sent at the DAC pins, 0 while the span is disabled. Written taps of
    // both phases and lanes, several of them nearer than the gap, make the
    // estimate depend on the history.
    localparam int          ECHO_LMS_LINE      = 300;
    localparam logic [31:0] ECHO_LMS_MU        = 32'h0000_0CAA;
    localparam real         ECHO_LMS_TRAINING  = 60.0;
    localparam real         ECHO_LMS_DISABLE   = 4.0;
    // Written taps, numbered 0 to 383 with phase 1 from 192
    localparam int          ECHO_LMS_WRITTEN   = 24;
    localparam int          ECHO_LMS_TAP [24]  = '{  0,   2,   5,   9,  20,  47,  94,  95,  96, 120, 180, 191,
                                                   193, 195, 198, 200, 222, 252, 285, 287, 289, 342, 382, 383};
    localparam int          ECHO_LMS_REPORTS   = 5;

    // The rate converter turns fresh a few slots after each entry to
    // training, which the pins do not show. The model tries every start up
    // to this slot of each training period.
    localparam int          ECHO_LMS_FRESH_MOST = 8;

    // Least and most symbols from the disable to the enable
    localparam real         ECHO_LMS_OFF_LEAST  = 3.0;
    localparam real         ECHO_LMS_OFF_MOST   = 10.0;

    bit echo_lms_watch;
    int echo_lms_sent [$];
    int echo_lms_first [2];
    int echo_lms_last [2];
    int echo_lms_start [2][192];
    int echo_lms_model [2][192];
    int echo_lms_read [2][192];

    initial echo_lms_watch = 1'b0;

    always @(a_symbol_count) begin
        if (echo_lms_watch) echo_lms_sent.push_back(int'($signed(a_word_value[15:4])));
    end

    // Written taps of alternate sign from 40,000 up, about 156 counts of
    // estimate each for a training sample
    function automatic int echo_lms_written(int phase, int tap);
        for (int i = 0; i < ECHO_LMS_WRITTEN; i++) begin
            if (ECHO_LMS_TAP[i] == 192 * phase + tap) begin
                return (i % 2 == 0) ? 40000 + 1000 * i : -40000 - 1000 * i;
            end
        end
        return 0;
    endfunction

    // Sample of DAC symbol j, counted from the first symbol that the DAC
    // monitor paired, which is the second symbol of the first training
    // period. Every earlier symbol sent 0.
    function automatic int echo_lms_x(int j);
        return (j < 0 || j >= echo_lms_sent.size()) ? 0 : echo_lms_sent[j];
    endfunction

    function automatic longint saturate(longint value, int bits);
        longint high;
        high = (64'sd1 <<< (bits - 1)) - 64'sd1;
        if (value > high) return high;
        if (value < -high - 64'sd1) return -high - 64'sd1;
        return value;
    endfunction

    // One training period of the model on echo_lms_model. Its sweeps run
    // from the symbol before the first training sample to the last one, the
    // first of them on errors made stale by idle mode. An error is fresh
    // from the given slot on.
    task automatic echo_lms_sweeps(int period, int fresh_slot);
        longint sum;
        longint step;
        longint error [2];
        bit     fresh [2];
        int     slot;
        fresh = '{1'b0, 1'b0};
        error = '{0, 0};
        for (int n = echo_lms_first[period] - 1; n <= echo_lms_last[period]; n++) begin
            for (int phase = 0; phase < 2; phase++) begin
                step = (error[phase] * 64) >>> ECHO_LMS_MU[3:0];
                sum  = 0;
                for (int k = 0; k < 192; k++) begin
                    sum += longint'(echo_lms_model[phase][k]) * longint'(echo_lms_x(n - k));
                    if (fresh[phase]) begin
                        echo_lms_model[phase][k] = int'(saturate(longint'(echo_lms_model[phase][k])
                                                                 + (echo_lms_x(n - 1 - k) >= 0 ? step : -step), 24));
                    end
                end
                slot          = 2 * (n - echo_lms_first[period] + 1) + phase;
                fresh[phase]  = slot >= fresh_slot;
                error[phase]  = saturate((fresh[phase] ? ECHO_LMS_LINE : 0)
                                         - saturate((sum + 64'sd131072) >>> 18, 16), 16);
            end
        end
    endtask

    function automatic int echo_lms_mismatches();
        int count;
        count = 0;
        for (int phase = 0; phase < 2; phase++) begin
            for (int k = 0; k < 192; k++) begin
                if (echo_lms_model[phase][k] != echo_lms_read[phase][k]) count++;
            end
        end
        return count;
    endfunction

    task automatic test_echo_lms();
        bit     ok;
        int     effect_cycle;
        int     periods;
        int     best;
        int     best_fresh [2];
        int     fits;
        int     count;
        int     reported;
        longint off_ps;
        real    off_symbols;

        load_case("workload", ok);
        if (!ok) return;
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        u_adc_a.dc_offset = ECHO_LMS_LINE;
        release_reset(1'b1);
        silence_far_ends();
        enable_spans(2'b01);
        write_reg(SPAN_A, MU, ECHO_LMS_MU);
        for (int i = 0; i < ECHO_LMS_WRITTEN; i++) begin
            write_reg(SPAN_A, echo_address(ECHO_LMS_TAP[i] / 192, ECHO_LMS_TAP[i] % 192),
                      32'(echo_lms_written(ECHO_LMS_TAP[i] / 192, ECHO_LMS_TAP[i] % 192)));
        end
        echo_lms_sent.delete();
        echo_lms_watch = 1'b1;

        // Training, disable, training. The disable takes effect after the
        // second DAC load of a symbol, as in the history_gap test.
        set_mode(SPAN_A, MODE_TRAINING);
        wait_symbols(ECHO_LMS_TRAINING);
        write_in_cycle(SPAN_ENABLE, 32'h0, GAP_DISABLE_CYCLE, effect_cycle);
        off_ps = u_ring.request_end_ps;
        wait_symbols(ECHO_LMS_DISABLE);
        enable_spans(2'b01);
        off_symbols = real'(u_ring.request_end_ps - off_ps) / (symbol_ns * 1000.0);
        check(off_symbols >= ECHO_LMS_OFF_LEAST && off_symbols <= ECHO_LMS_OFF_MOST,
              $sformatf("span A disabled for %0.1f symbols, not %0.0f to %0.0f", off_symbols,
                        ECHO_LMS_OFF_LEAST, ECHO_LMS_OFF_MOST));
        wait_status(SPAN_A, 2, 1'b1, 10.0, "span A not idle after the enable");
        set_mode(SPAN_A, MODE_TRAINING);
        wait_symbols(ECHO_LMS_TRAINING);
        set_mode(SPAN_A, MODE_IDLE);
        wait_status(SPAN_A, 2, 1'b1, 10.0, "span A not idle after training");
        echo_lms_watch = 1'b0;

        // Training periods at the pins: runs of nonzero samples
        periods = 0;
        for (int j = 0; j < echo_lms_sent.size(); j++) begin
            if (echo_lms_sent[j] != 0 && (j == 0 || echo_lms_sent[j - 1] == 0)) begin
                if (periods < 2) echo_lms_first[periods] = j;
                periods++;
            end
            if (echo_lms_sent[j] != 0 && periods <= 2) echo_lms_last[periods - 1] = j;
        end
        check(periods == 2, $sformatf("span A DAC shows %0d training periods, not 2", periods));
        if (periods != 2) return;
        note($sformatf("span A sent %0d and %0d training samples, disabled for %0.1f symbols, with %0d symbols of 0 between",
                       echo_lms_last[0] - echo_lms_first[0] + 1, echo_lms_last[1] - echo_lms_first[1] + 1,
                       off_symbols, echo_lms_first[1] - echo_lms_last[0] - 1));

        for (int phase = 0; phase < 2; phase++) begin
            for (int k = 0; k < 192; k++) begin
                read_tap(SPAN_A, echo_address(phase, k), echo_lms_read[phase][k]);
            end
        end

        // Every fresh start of both periods
        best = 385;
        fits = 0;
        for (int first = 0; first <= ECHO_LMS_FRESH_MOST; first++) begin
            for (int phase = 0; phase < 2; phase++) begin
                for (int k = 0; k < 192; k++) echo_lms_model[phase][k] = echo_lms_written(phase, k);
            end
            echo_lms_sweeps(0, first);
            echo_lms_start = echo_lms_model;
            for (int second = 0; second <= ECHO_LMS_FRESH_MOST; second++) begin
                echo_lms_model = echo_lms_start;
                echo_lms_sweeps(1, second);
                count = echo_lms_mismatches();
                if (count == 0) fits++;
                if (count < best) begin
                    best          = count;
                    best_fresh[0] = first;
                    best_fresh[1] = second;
                end
            end
        end

        // The closest model again, for the report
        for (int phase = 0; phase < 2; phase++) begin
            for (int k = 0; k < 192; k++) echo_lms_model[phase][k] = echo_lms_written(phase, k);
        end
        echo_lms_sweeps(0, best_fresh[0]);
        echo_lms_sweeps(1, best_fresh[1]);
        note($sformatf("span A echo taps against sign-data LMS over the samples sent: %0d of 384 differ at best, with errors fresh from slots %0d and %0d, %0d starts match",
                       best, best_fresh[0], best_fresh[1], fits));
        reported = 0;
        for (int phase = 0; phase < 2; phase++) begin
            for (int k = 0; k < 192; k++) begin
                if (echo_lms_model[phase][k] != echo_lms_read[phase][k] && reported < ECHO_LMS_REPORTS) begin
                    reported++;
                    fail($sformatf("span A echo tap %0d of phase %0d reads %0d, sign-data LMS over the samples sent gives %0d",
                                   k, phase, echo_lms_read[phase][k], echo_lms_model[phase][k]));
                end
            end
        end
        check(best == 0, $sformatf("%0d of 384 span A echo taps differ from sign-data LMS over the samples sent", best));
    endtask

    // ========================================================================
    // Test: gate
    // ========================================================================

    // Host procedure of the H2R Span Reference Model Datasheet, section 2.3,
    // with both far ends silent. Each ADC carries the echo of its own DAC
    // words through the pulse (u / 2) e^(1 - u / 2), u in symbols after a
    // delay of 1.2 symbols, at 2,000 counts per full-scale sample, with 30
    // counts rms of noise. Its training peak is about 10,800 counts.
    localparam int          GATE_SCHEDULE_SYMBOL [3] = '{0, 300, 1900};
    localparam logic [31:0] GATE_SCHEDULE_MU [3]     = '{32'h0FFF, 32'h0FF6, 32'h0CAF};
    localparam logic [31:0] GATE_SCHEDULE_LOOP [3]   = '{32'h00FF, 32'h00FF, 32'h0064};
    localparam real         GATE_ECHO_DELAY          = 1.2;
    localparam real         GATE_ECHO_TAU            = 2.0;
    localparam real         GATE_ECHO_GAIN           = 2000.0 / 2048.0;
    localparam real         GATE_NOISE_RMS           = 30.0;
    localparam int          GATE_ECHO_LOW            = 9000;
    localparam int          GATE_ECHO_HIGH           = 12000;
    localparam int          GATE_READ_SYMBOL         = 1900;

    // DFE tap words are D_k / 256 FFE output units. Once the taps sum to
    // the slicer level of 16,384 the DFE alone holds the slicer input in the
    // gate's window of 8,192 to 24,576. Below half of that it cannot, so the
    // sum must stay under 8,192 (the gated model ends the silent period of
    // the data case at 2,767 and 3,325).
    localparam real         GATE_DFE_LIMIT           = 8192.0;

    task automatic test_gate();
        bit     ok;
        longint due_ps;
        int     value;
        real    total;
        int     largest;
        int     largest_index;
        real    first_symbol;

        load_case("workload", ok);
        if (!ok) return;
        u_adc_a.u_echo.set_pulse(GATE_ECHO_DELAY, GATE_ECHO_TAU, GATE_ECHO_GAIN, GATE_NOISE_RMS, 17);
        u_adc_b.u_echo.set_pulse(GATE_ECHO_DELAY, GATE_ECHO_TAU, GATE_ECHO_GAIN, GATE_NOISE_RMS, 29);
        schedule_count = 3;
        for (int entry = 0; entry < 3; entry++) begin
            schedule_symbol[entry] = GATE_SCHEDULE_SYMBOL[entry];
            schedule_mu[entry]     = GATE_SCHEDULE_MU[entry];
            schedule_loop[entry]   = GATE_SCHEDULE_LOOP[entry];
        end
        u_adc_a.echo_peak = 0;
        u_adc_b.echo_peak = 0;
        release_reset(1'b1);
        silence_far_ends();
        enable_spans(2'b11);
        start_training(0, 1'b1);
        start_training(1, 1'b1);

        // The symbol 1,900 writes of both spans are done before the reads
        due_ps = training_symbol_ps(1, GATE_READ_SYMBOL) + longint'(12.0 * symbol_ns * 1000.0);
        if (due_ps > now_ps()) begin
            #(real'(due_ps - now_ps()) / 1000.0);
        end
        wait_ring_free();

        for (int span = 0; span < 2; span++) begin
            first_symbol  = real'(now_ps() - training_entry_ps[span]) / (symbol_ns * 1000.0);
            total         = 0.0;
            largest       = 0;
            largest_index = 0;
            for (int k = 1; k <= 96; k++) begin
                read_tap(span_target(span), EQ + 12'(63 + k), value);
                if (value < 0) value = -value;
                total += real'(value) / 256.0;
                if (value > largest) begin
                    largest       = value;
                    largest_index = k;
                end
            end
            note($sformatf("%s DFE taps read from local symbol %0.0f of the silent line: sum of abs(D_k) %0.0f, largest %0.0f (D_%0d)",
                           span_name(span_target(span)), first_symbol, total,
                           real'(largest) / 256.0, largest_index));
            check(total < GATE_DFE_LIMIT,
                  $sformatf("%s DFE taps sum to %0.0f FFE output units on the silent line, not below %0.0f",
                            span_name(span_target(span)), total, GATE_DFE_LIMIT));
        end

        note($sformatf("training echo peak %0d and %0d counts", u_adc_a.echo_peak, u_adc_b.echo_peak));
        for (int span = 0; span < 2; span++) begin
            value = (span == 0) ? u_adc_a.echo_peak : u_adc_b.echo_peak;
            check(value >= GATE_ECHO_LOW && value <= GATE_ECHO_HIGH,
                  $sformatf("%s training echo peak %0d counts, not %0d to %0d",
                            span_name(span_target(span)), value, GATE_ECHO_LOW, GATE_ECHO_HIGH));
        end
        check(u_dac_a.training_checked > 1800 && u_dac_b.training_checked > 1800,
              "training sequence not seen on both DACs");
    endtask

    // ========================================================================
    // Test: bist_reset
    // ========================================================================

    // Resets that cut a BIST run or the SRAM clear short. The SRAM wrapper's
    // assertion of the BIST_EN rule is the check, and the span must work
    // afterwards. The offsets are in symbols after the BIST_CTRL write, or
    // in core cycles after the release of rst_n (the clear ends in cycle
    // 263).
    localparam int  GUARD_RUNS                = 3;
    localparam real GUARD_CHIP_OFFSET [3]     = '{4.0, 15.37, 33.71};
    localparam real GUARD_SPAN_OFFSET [3]     = '{4.21, 20.0, 34.0};
    localparam int  GUARD_CLEAR_CYCLES [3]    = '{30, 97, 180};

    task automatic guard_start_bist();
        write_reg(CHIP, BIST_MODE, 32'h1);
        wait_status(SPAN_A, 3, 1'b1, 10.0, "span A BIST mode not accepted in idle");
        write_reg(SPAN_A, BIST_CTRL, 32'h1);
        expect_reg(SPAN_A, STATUS, 32'h0000_0010, 32'h0000_0010, "span A BIST not running");
    endtask

    task automatic guard_wait(real symbols);
        longint due_ps;
        due_ps = u_ring.request_end_ps + longint'(symbols * symbol_ns * 1000.0);
        if (due_ps > now_ps()) begin
            #(real'(due_ps - now_ps()) / 1000.0);
        end
    endtask

    task automatic guard_chip_reset();
        rst_n = 1'b0;
        #(3.0 * RING_PERIOD_NS + 13.0);
        release_reset(1'b1);
    endtask

    task automatic test_bist_reset();
        bit          ok;
        logic [31:0] data;

        load_case("workload", ok);
        if (!ok) return;
        release_reset(1'b1);
        enable_spans(2'b11);

        // rst_n in a BIST run
        for (int run = 0; run < GUARD_RUNS; run++) begin
            guard_start_bist();
            guard_wait(GUARD_CHIP_OFFSET[run]);
            note($sformatf("rst_n %0.2f symbols into span A's BIST run", GUARD_CHIP_OFFSET[run]));
            guard_chip_reset();
            expect_reg(CHIP, BIST_MODE, 32'h0, 32'h3, "BIST_MODE after rst_n");
            enable_spans(2'b11);
        end

        // Span soft reset in a BIST run
        for (int run = 0; run < GUARD_RUNS; run++) begin
            guard_start_bist();
            guard_wait(GUARD_SPAN_OFFSET[run]);
            note($sformatf("SPAN_RESET %0.2f symbols into span A's BIST run", GUARD_SPAN_OFFSET[run]));
            write_reg(CHIP, SPAN_RESET, 32'h1);
            write_reg(CHIP, SPAN_RESET, 32'h0);
            expect_reg(SPAN_A, STATUS, 32'h0, 32'h0000_0070, "span A STATUS after a soft reset in BIST");
        end
        write_reg(CHIP, BIST_MODE, 32'h0);
        wait_status(SPAN_A, 3, 1'b0, 10.0, "span A BIST mode still accepted");

        // rst_n during the SRAM clear that the previous rst_n started
        for (int run = 0; run < GUARD_RUNS; run++) begin
            rst_n = 1'b0;
            #(3.0 * RING_PERIOD_NS + 13.0);
            @(posedge clk_ring);
            #(RING_PERIOD_NS / 2.0);
            rst_n = 1'b1;
            repeat (GUARD_CLEAR_CYCLES[run]) @(posedge clk_core);
            note($sformatf("rst_n %0d core cycles after the release", GUARD_CLEAR_CYCLES[run]));
            guard_chip_reset();
        end

        // The spans work afterwards: SRAMs cleared, a whole BIST run passes,
        // and both spans train
        enable_spans(2'b11);
        for (int span = 0; span < 2; span++) begin
            expect_reg(span_target(span), SPAN_ID, 32'h1, 32'hFFFF_FFFF, "SPAN_ID after the resets");
            expect_reg(span_target(span), EQ + 12'd8, CURSOR_GAIN, 32'hFFFF_FFFF, "FFE cursor after the resets");
            expect_reg(span_target(span), TAP1 + 12'd95, 32'h0, 32'hFFFF_FFFF, "TAP1 word 95 after the resets");
        end
        guard_start_bist();
        wait_status(SPAN_A, 5, 1'b1, 100.0, "span A BIST not done after the resets");
        expect_reg(SPAN_A, BIST_RESULT, 32'h0, 32'h1F, "span A BIST_RESULT after the resets");
        write_reg(CHIP, BIST_MODE, 32'h0);
        wait_status(SPAN_A, 3, 1'b0, 10.0, "span A BIST mode still accepted");
        for (int span = 0; span < 2; span++) begin
            write_reg(span_target(span), TAP0, 32'h0);
            set_mode(span_target(span), MODE_TRAINING);
        end
        wait_symbols(70.0);
        for (int span = 0; span < 2; span++) begin
            read_reg(span_target(span), ECHO_COUNT, data);
            check(data > 32'd100, $sformatf("%s made %0d echo-cancelled samples in training",
                                           span_name(span_target(span)), data));
        end
        check(u_dac_a.training_checked > 15 && u_dac_b.training_checked > 15,
              $sformatf("training sequence checked for %0d and %0d symbols after the resets",
                        u_dac_a.training_checked, u_dac_b.training_checked));
    endtask
