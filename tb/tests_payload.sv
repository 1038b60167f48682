// ============================================================================
// tests_payload.sv : payload tests across stops, holds and drops
// ============================================================================

    // ========================================================================
    // Constants
    // ========================================================================

    // Clear triplets that the replay watch matches against the payload
    localparam int          REPLAY_WINDOW       = 10;

    // Span B re-enabled in these symbol cycles, one per round, between span
    // A's store request (cycle 8) and its encoder's capture (cycle 16)
    localparam int          REENABLE_ROUNDS     = 6;
    localparam int          REENABLE_CYCLE [6]  = '{12, 10, 14, 11, 15, 13};
    localparam real         REENABLE_FILL       = 10.0;

    // Span B in idle mode for these symbols, one per round
    localparam int          RETURN_ROUNDS       = 3;
    localparam real         RETURN_IDLE [3]     = '{20.0, 40.0, 12.0};
    localparam real         RETURN_CHECK        = 40.0;

    // ADC receiver B held for these symbols, with clk_conv fast by
    // HOLD_PPM
    localparam int          HOLD_ROUNDS         = 2;
    localparam real         HOLD_SYMBOLS [2]    = '{300.0, 250.0};
    localparam real         HOLD_PPM            = 500.0;

    // Dropped ADC samples in the first pass of u_rcbuf after the entry to
    // training, on a constant line just below one echo step at MU_ECHO 15
    localparam int          DROP_COUNT          = 50;
    localparam real         DROP_FIRST_SYMBOL   = 5.0;
    localparam int          DROP_LEVEL          = 511;
    localparam logic [31:0] DROP_MU             = 32'h0000_0CAF;
    localparam real         DROP_READ_SYMBOL    = 100.0;
    localparam int          DROP_TAPS           = 96;

    // A chip register write takes effect at this clk_core edge after the
    // clk_ring edge that ends its last request bit
    localparam int          WRITE_CORE_EDGES    = 5;

    // The first word of a symbol is sampled at the DAC clock edge that
    // starts symbol cycle 34
    localparam int          FIRST_WORD_CYCLE    = 34;

    // ========================================================================
    // Symbol grid
    // ========================================================================

    // Clock edges from the time base of the run or of the chained test
    function automatic longint core_edge_after(longint at_ps);
        real    first_ps;
        longint index;
        first_ps = (clock_base_ns + CORE_FIRST_NS) * 1000.0;
        index = longint'($floor((real'(at_ps) - first_ps) / (core_period_ns * 1000.0))) + 1;
        return longint'(first_ps + real'(index) * core_period_ns * 1000.0);
    endfunction

    function automatic longint ring_edge_after(longint at_ps);
        real    first_ps;
        longint index;
        first_ps = (clock_base_ns + RING_FIRST_NS) * 1000.0;
        index = longint'($floor((real'(at_ps) - first_ps) / (RING_PERIOD_NS * 1000.0))) + 1;
        return longint'(first_ps + real'(index) * RING_PERIOD_NS * 1000.0);
    endfunction

    // Symbol cycle that the clk_core edge at at_ps starts, from DAC A's last
    // symbol. Both spans share tx_sync.
    function automatic int symbol_cycle_at(longint at_ps);
        real cycles;
        cycles = real'(at_ps - a_symbol_time_ps) / (core_period_ns * 1000.0) + real'(FIRST_WORD_CYCLE);
        return ((int'($floor(cycles + 0.5)) % 224) + 224) % 224;
    endfunction

    function automatic longint write_effect_ps(longint request_end_ps);
        return core_edge_after(request_end_ps + longint'(RING_PERIOD_NS * 1000.0))
             + longint'(real'(WRITE_CORE_EDGES - 1) * core_period_ns * 1000.0);
    endfunction

    // Starts a chip register write on the first ring edge from which it
    // takes effect in the given symbol cycle. The ring edges move by 1.5
    // core cycles per symbol against the symbol grid, so every cycle comes
    // within about 20 symbols.
    task automatic write_in_cycle(logic [11:0] address, logic [31:0] data, int cycle,
                                  output int effect_cycle);
        longint start_ps;
        longint end_ps;
        wait_ring_free();
        start_ps = ring_edge_after(now_ps() + 1000);
        for (int k = 0; k < 1000; k++) begin
            end_ps       = start_ps + longint'(49.0 * RING_PERIOD_NS * 1000.0);
            effect_cycle = symbol_cycle_at(write_effect_ps(end_ps));
            if (effect_cycle == cycle) break;
            start_ps += longint'(RING_PERIOD_NS * 1000.0);
        end
        check(effect_cycle == cycle,
              $sformatf("no ring edge found for a write in symbol cycle %0d", cycle));
        #(real'(start_ps - now_ps()) / 1000.0 + 1.0);
        write_reg(CHIP, address, data);
        check(u_ring.request_end_ps == end_ps,
              $sformatf("write of chip register %03h ended at %0d ps, planned for %0d ps", address,
                        u_ring.request_end_ps, end_ps));
    endtask

    // Far-end B payload index whose symbol reaches the ADC pin at at_ps
    function automatic int far_b_index(longint at_ps);
        return int'($floor((real'(at_ps) - u_payload_b.first_data_ps) / u_payload_b.far_symbol_ps)) + 1;
    endfunction

    task automatic bring_up_data(bit echo, output bit ok);
        load_case("data", ok);
        if (!ok) return;
        if (!echo) begin
            u_adc_a.u_echo.clear_taps();
            u_adc_b.u_echo.clear_taps();
        end
        release_reset(1'b1);
        enable_spans(2'b11);
        start_training(0, 1'b1);
        start_training(1, 1'b1);
        set_payload_timing();
        wait_far_data();
        enter_data();
        u_payload_a.search(1'b0);
        u_payload_b.search(1'b0);
        wait_lock(0, 200.0);
        wait_lock(1, 200.0);
        check_payloads(30.0);
    endtask

    task automatic wait_store_running(logic [1:0] target, real symbols);
        wait_status(target, 7, 1'b1, symbols, $sformatf("%s store not running", span_name(target)));
    endtask

    // ========================================================================
    // Test: reenable
    // ========================================================================

    // Span B is disabled in data mode and enabled again in a symbol cycle
    // between span A's store request and its capture. Span B comes back in
    // idle mode with its store held empty, so span A must send fill from
    // the disable until span B is back in data mode and its store runs.
    task automatic test_reenable();
        bit     ok;
        real    latency_before;
        longint off_ps;
        real    off_symbols;
        int     cycle;
        int     fill_total;

        bring_up_data(1'b1, ok);
        if (!ok) return;
        latency_before = u_payload_b.latency_first;
        u_payload_a.stop();
        fill_total = 0;

        for (int round = 0; round < REENABLE_ROUNDS; round++) begin
            wait_store_running(SPAN_B, 60.0);
            wait_symbols(4.0);

            // Disable, then enable in the planned cycle
            u_dac_b.allow_cut();
            u_payload_b.stop();
            enable_spans(2'b01);
            off_ps = u_ring.request_end_ps;
            u_payload_b.expect_fill(off_ps + longint'(3.0 * symbol_ns * 1000.0));
            write_in_cycle(SPAN_ENABLE, 32'h3, REENABLE_CYCLE[round], cycle);
            off_symbols = real'(u_ring.request_end_ps - off_ps) / (symbol_ns * 1000.0);
            note($sformatf("span B enabled again in symbol cycle %0d, %0.1f symbols after the disable",
                           cycle, off_symbols));
            check(cycle >= 9 && cycle <= 16,
                  $sformatf("span B enable planned for symbol cycle %0d", cycle));
            expect_reg(SPAN_B, MODE, MODE_IDLE, 32'h3, "span B MODE after the enable");

            // Fill until span B is back in data mode, whose store needs 8
            // triplets before it hands one out
            wait_symbols(REENABLE_FILL);
            set_mode(SPAN_B, MODE_DATA);
            check(u_payload_b.fill_symbols >= int'(REENABLE_FILL),
                  $sformatf("span A sent %0d fill symbols around span B's enable",
                            u_payload_b.fill_symbols));
            fill_total += u_payload_b.fill_symbols;
            u_payload_b.stop();
        end

        // Payload flows again at the same latency
        wait_store_running(SPAN_B, 60.0);
        u_payload_b.search(1'b0);
        wait_lock(1, 200.0);
        wait_symbols(40.0);
        note($sformatf("span A sent %0d fill symbols in %0d rounds; latency B to A %0.2f, then %0.2f",
                       fill_total, REENABLE_ROUNDS, latency_before, u_payload_b.latency_first));
        check(u_payload_b.latency_first - latency_before < 1.5
              && latency_before - u_payload_b.latency_first < 1.5,
              "latency B to A moved across the re-enables");
        expect_reg(SPAN_A, SLIP_COUNT, 32'h0, 32'hFFFF, "span A SLIP_COUNT after the re-enables");
    endtask

    // ========================================================================
    // Test: return_data
    // ========================================================================

    // Span B leaves data mode for idle and comes back. Span A may send fill
    // and the wrong triplets of convergence, but no payload that reached
    // span B's ADC before the return, and the payload resumes at its old
    // latency.
    task automatic test_return_data();
        bit     ok;
        real    latency_before;
        longint stop_ps;
        longint due_ps;
        int     first_new;

        bring_up_data(1'b1, ok);
        if (!ok) return;
        latency_before = u_payload_b.latency_first;
        u_payload_a.stop();
        u_payload_b.watch(REPLAY_WINDOW);
        wait_symbols(20.0);

        for (int round = 0; round < RETURN_ROUNDS; round++) begin
            u_payload_b.stop();
            set_mode(SPAN_B, MODE_IDLE);
            stop_ps = u_ring.request_end_ps;
            due_ps  = stop_ps + longint'((RETURN_IDLE[round] - 2.0) * symbol_ns * 1000.0);
            if (due_ps > now_ps()) begin
                #(real'(due_ps - now_ps()) / 1000.0);
            end
            set_mode(SPAN_B, MODE_DATA);
            first_new = far_b_index(u_ring.request_end_ps);
            u_payload_b.set_stale_below(first_new);
            note($sformatf("span B idle for %0.1f symbols, far end B at triplet %0d on its return",
                           real'(u_ring.request_end_ps - stop_ps) / (symbol_ns * 1000.0), first_new));

            u_payload_b.search(1'b0);
            wait_lock(1, 200.0);
            wait_symbols(RETURN_CHECK);
            note($sformatf("payload b resumed, latency %0.2f symbols; %0d windows replayed so far",
                           u_payload_b.latency_first, u_payload_b.replays));
            check(u_payload_b.latency_first - latency_before < 1.5
                  && latency_before - u_payload_b.latency_first < 1.5,
                  $sformatf("latency B to A %0.2f after the return, %0.2f before",
                            u_payload_b.latency_first, latency_before));
        end
        note($sformatf("replay watch: %0d windows matched, %0d replayed", u_payload_b.watch_matches,
                       u_payload_b.replays));
        check(u_payload_b.watch_matches > 100, "replay watch matched too few windows");
    endtask

    // ========================================================================
    // Test: adc_hold
    // ========================================================================

    // ADC receiver B is held in data mode with clk_conv off nominal. The
    // payload of the held time is lost, and no triplet may reach span A's
    // DAC twice.
    task automatic set_conv_ppm(real ppm);
        conv_period_ns         = CONV_PERIOD_NS / (1.0 + ppm * 1.0e-6);
        u_adc_a.conv_period_ns = conv_period_ns;
        u_adc_b.conv_period_ns = conv_period_ns;
    endtask

    task automatic test_adc_hold();
        bit     ok;
        longint set_ps;
        longint due_ps;
        real    held;

        // The bench adds no echo here. With echo, the samples read again
        // during the hold carry old echo that the canceller does not
        // remove, and the decoder gives no payload from them.
        set_conv_ppm(HOLD_PPM);
        bring_up_data(1'b0, ok);
        if (!ok) return;
        u_payload_a.stop();
        u_payload_b.watch(REPLAY_WINDOW);
        wait_symbols(20.0);

        for (int round = 0; round < HOLD_ROUNDS; round++) begin
            u_payload_b.stop();
            write_reg(CHIP, ADC_RESET, 32'h2);
            set_ps = u_ring.request_end_ps;
            due_ps = set_ps + longint'((HOLD_SYMBOLS[round] - 2.0) * symbol_ns * 1000.0);
            expect_reg(SPAN_B, STATUS, 32'h0, 32'h0000_0100, "span B rate converter fresh while held");
            #(real'(due_ps - now_ps()) / 1000.0);
            write_reg(CHIP, ADC_RESET, 32'h0);
            held = real'(u_ring.request_end_ps - set_ps) / (symbol_ns * 1000.0);

            u_payload_b.search(1'b0);
            wait_lock(1, 300.0);
            wait_symbols(40.0);
            note($sformatf("ADC receiver B held for %0.1f symbols, %0d windows replayed; payload b resumed, latency %0.2f symbols",
                           held, u_payload_b.replays, u_payload_b.latency_first));
            check(u_payload_b.latency_first <= 40.0,
                  $sformatf("latency B to A %0.2f symbols after the hold", u_payload_b.latency_first));
        end
        note($sformatf("replay watch: %0d windows matched, %0d replayed", u_payload_b.watch_matches,
                       u_payload_b.replays));
        check(u_payload_b.watch_matches > 100, "replay watch matched too few windows");
    endtask

    // ========================================================================
    // Test: adc_drop
    // ========================================================================

    // Both ADC ports carry DROP_LEVEL with no echo and a silent far end, and
    // lose DROP_COUNT samples early in training. Every interpolated sample
    // of written words is then DROP_LEVEL, whose echo step at MU_ECHO 15 is
    // floor(511 / 512) = 0, so every echo tap must stay at 0. An unwritten
    // word of the first pass reads 0, and as the newest of the four samples
    // it lifts the Farrow output above the level for any fraction away from
    // 0 and 1, which gives a step of 1 on every tap with a training sample
    // in its history.
    task automatic schedule_drops(int span);
        real first;
        int  index;
        first = (span == 0 ? real'(u_adc_a.current_index) : real'(u_adc_b.current_index))
              + DROP_FIRST_SYMBOL * ADC_RATE_HZ / LOCAL_BAUD;
        index = int'(first);
        for (int drop = 0; drop < DROP_COUNT; drop++) begin
            if (span == 0) begin
                u_adc_a.drop_index.push_back(index);
                u_adc_a.drop_nibble.push_back(2 + drop % 3);
            end else begin
                u_adc_b.drop_index.push_back(index);
                u_adc_b.drop_nibble.push_back(2 + (drop + 1) % 3);
            end
            index += 4 + drop % 2;
        end
    endtask

    task automatic test_adc_drop();
        bit          ok;
        longint      due_ps;
        int          value;
        int          moved [2];
        logic [31:0] data;

        load_case("data", ok);
        if (!ok) return;
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        u_adc_a.dc_offset = DROP_LEVEL;
        u_adc_b.dc_offset = DROP_LEVEL;
        release_reset(1'b1);
        enable_spans(2'b11);
        for (int span = 0; span < 2; span++) begin
            write_reg(span_target(span), MU, DROP_MU);
            set_mode(span_target(span), MODE_TRAINING);
            training_entry_ps[span] = u_ring.request_end_ps;
            schedule_drops(span);
        end

        due_ps = training_symbol_ps(1, int'(DROP_READ_SYMBOL));
        #(real'(due_ps - now_ps()) / 1000.0);
        note($sformatf("ADC samples dropped: %0d on port A, %0d on port B", u_adc_a.drops_sent,
                       u_adc_b.drops_sent));
        check(u_adc_a.drops_sent == DROP_COUNT && u_adc_b.drops_sent == DROP_COUNT,
              "ADC sample drops not sent");
        for (int span = 0; span < 2; span++) begin
            read_reg(span_target(span), STATUS, data);
            check(data[8] && data[1:0] == 2'(MODE_TRAINING),
                  $sformatf("%s STATUS %08h, not training with the converter fresh",
                            span_name(span_target(span)), data));
        end

        // Echo taps 0 to 95 of both phases
        for (int span = 0; span < 2; span++) begin
            moved[span] = 0;
            for (int phase = 0; phase < 2; phase++) begin
                for (int tap = 0; tap < DROP_TAPS; tap++) begin
                    read_tap(span_target(span), echo_address(phase, tap), value);
                    if (value != 0) moved[span]++;
                end
            end
            note($sformatf("%s: %0d of %0d echo taps moved from 0", span_name(span_target(span)),
                           moved[span], 2 * DROP_TAPS));
            check(moved[span] == 0,
                  $sformatf("%s adapted %0d echo taps on a constant line of %0d with dropped samples",
                            span_name(span_target(span)), moved[span], DROP_LEVEL));
        end
    endtask
