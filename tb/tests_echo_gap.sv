// ============================================================================
// tests_echo_gap.sv : echo history across a long disable
// ============================================================================

    // ========================================================================
    // Test: echo_gap
    // ========================================================================

    // Span A trains twice on a constant line with no echo, idle and mostly
    // disabled in between. Every tap of a sweep takes the same step, and a
    // tap whose sign sample is 0 counts it as positive, so lane 1 taps that
    // saw only zero sign samples in both trainings end equal. Only taps that
    // reach the first training's samples across the gap may differ. A span
    // whose clock stops before its history holds only zeros brings those
    // samples into the equal window.
    localparam int          ECHO_GAP_LEVEL          = 2000;
    localparam logic [31:0] ECHO_GAP_MU             = 32'h0000_0CAF;
    localparam real         ECHO_GAP_TRAINING       = 20.0;
    localparam int          ECHO_GAP_TRAINING_LEAST = 40;

    // Symbols from the MODE idle write to the second MODE training write,
    // and the lead of the enable before that write
    localparam real         ECHO_GAP_SYMBOLS        = 160.0;
    localparam real         ECHO_GAP_TOLERANCE      = 1.0;
    localparam real         ECHO_GAP_ENABLE_LEAD    = 12.0;

    // Tap ages of lane 1 that must be equal, and of the taps that reach the
    // first training, of which at least ECHO_GAP_REACHED_LEAST must differ
    // from the equal ones. The equal window ends a few symbols short of the
    // gap, which covers the symbol boundary at each MODE write. Tap 191 takes
    // the lane's held sign and is left out.
    localparam int          ECHO_GAP_EQUAL_FIRST    = 100;
    localparam int          ECHO_GAP_EQUAL_LAST     = 154;
    localparam int          ECHO_GAP_REACHED_FIRST  = 162;
    localparam int          ECHO_GAP_REACHED_LAST   = 190;
    localparam int          ECHO_GAP_REACHED_LEAST  = 10;

    int echo_gap_taps [2][192];

    task automatic echo_gap_read(int first, int last);
        int value;
        for (int phase = 0; phase < 2; phase++) begin
            for (int age = first; age <= last; age++) begin
                read_tap(SPAN_A, echo_address(phase, age), value);
                echo_gap_taps[phase][age] = value;
            end
        end
    endtask

    task automatic test_echo_gap();
        bit     ok;
        longint training_ps;
        longint idle_ps;
        longint due_ps;
        real    gap;
        int     training;
        int     common;
        int     unequal;
        int     unequal_age;
        int     reached;

        load_case("workload", ok);
        if (!ok) return;
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        u_adc_a.dc_offset = ECHO_GAP_LEVEL;
        release_reset(1'b1);
        silence_far_ends();
        enable_spans(2'b01);
        write_reg(SPAN_A, MU, ECHO_GAP_MU);

        // First training
        set_mode(SPAN_A, MODE_TRAINING);
        training_ps = u_ring.request_end_ps;
        wait_symbols(ECHO_GAP_TRAINING);
        set_mode(SPAN_A, MODE_IDLE);
        idle_ps = u_ring.request_end_ps;
        note($sformatf("span A trained for %0.1f symbols",
                       real'(idle_ps - training_ps) / (symbol_ns * 1000.0)));

        // Disabled for most of the gap
        enable_spans(2'b00);
        due_ps = idle_ps + longint'((ECHO_GAP_SYMBOLS - ECHO_GAP_ENABLE_LEAD) * symbol_ns * 1000.0);
        if (due_ps > now_ps()) begin
            #(real'(due_ps - now_ps()) / 1000.0);
        end
        enable_spans(2'b01);
        note($sformatf("span A enabled again %0.1f symbols after the MODE idle write",
                       real'(u_ring.request_end_ps - idle_ps) / (symbol_ns * 1000.0)));
        wait_status(SPAN_A, 2, 1'b1, 10.0, "span A not idle after the enable");

        // Second training, its write ending one gap after the idle write
        due_ps = idle_ps + longint'(ECHO_GAP_SYMBOLS * symbol_ns * 1000.0)
               - longint'(49.0 * RING_PERIOD_NS * 1000.0);
        if (due_ps > now_ps()) begin
            #(real'(due_ps - now_ps()) / 1000.0);
        end
        set_mode(SPAN_A, MODE_TRAINING);
        training_ps = u_ring.request_end_ps;
        gap = real'(training_ps - idle_ps) / (symbol_ns * 1000.0);
        note($sformatf("span A trains again %0.1f symbols after the MODE idle write", gap));
        check(gap > ECHO_GAP_SYMBOLS - ECHO_GAP_TOLERANCE && gap < ECHO_GAP_SYMBOLS + ECHO_GAP_TOLERANCE,
              $sformatf("span A gap of %0.1f symbols, planned %0.0f", gap, ECHO_GAP_SYMBOLS));
        wait_symbols(ECHO_GAP_TRAINING);
        set_mode(SPAN_A, MODE_IDLE);
        training = u_dac_a.kind_count[u_dac_a.KIND_TRAINING];
        note($sformatf("span A sent %0d training symbols in both trainings", training));
        check(training >= ECHO_GAP_TRAINING_LEAST,
              $sformatf("span A sent %0d training symbols, fewer than %0d", training,
                        ECHO_GAP_TRAINING_LEAST));

        // Lane 1 taps of both phases
        echo_gap_read(ECHO_GAP_EQUAL_FIRST, ECHO_GAP_EQUAL_LAST);
        echo_gap_read(ECHO_GAP_REACHED_FIRST, ECHO_GAP_REACHED_LAST);
        for (int phase = 0; phase < 2; phase++) begin
            common      = echo_gap_taps[phase][ECHO_GAP_EQUAL_FIRST];
            unequal     = 0;
            unequal_age = 0;
            for (int age = ECHO_GAP_EQUAL_FIRST; age <= ECHO_GAP_EQUAL_LAST; age++) begin
                if (echo_gap_taps[phase][age] != common) begin
                    if (unequal == 0) unequal_age = age;
                    unequal++;
                end
            end
            reached = 0;
            for (int age = ECHO_GAP_REACHED_FIRST; age <= ECHO_GAP_REACHED_LAST; age++) begin
                if (echo_gap_taps[phase][age] != common) reached++;
            end
            note($sformatf("span A phase %0d: taps %0d to %0d at %0d with %0d others, %0d of taps %0d to %0d differ",
                           phase, ECHO_GAP_EQUAL_FIRST, ECHO_GAP_EQUAL_LAST, common, unequal, reached,
                           ECHO_GAP_REACHED_FIRST, ECHO_GAP_REACHED_LAST));
            check(unequal == 0,
                  $sformatf("span A phase %0d: %0d of taps %0d to %0d differ from %0d, the first tap %0d at %0d",
                            phase, unequal, ECHO_GAP_EQUAL_FIRST, ECHO_GAP_EQUAL_LAST, common, unequal_age,
                            echo_gap_taps[phase][unequal_age]));
            check(reached >= ECHO_GAP_REACHED_LEAST,
                  $sformatf("span A phase %0d: only %0d of taps %0d to %0d differ from %0d, so the first training is not in the history",
                            phase, reached, ECHO_GAP_REACHED_FIRST, ECHO_GAP_REACHED_LAST, common));
        end
    endtask
