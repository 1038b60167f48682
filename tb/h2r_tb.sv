// ============================================================================
// h2r_tb.sv : self-checking top-level testbench of the H2R chip
// ============================================================================

`timescale 1ns/1ps

module h2r_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CONV_PERIOD_NS  = 61.035;
    localparam real RING_PERIOD_NS  = 80.0;
    localparam real CORE_FIRST_NS   = 1.3;
    localparam real CONV_FIRST_NS   = 7.1;
    localparam real RING_FIRST_NS   = 23.7;

    // Far-end timing of the vector files
    localparam real ADC_RATE_HZ     = 2.048e6;
    localparam real LOCAL_BAUD      = 115.88e6 / 224.0;

    // Run lengths in local symbols
    localparam real WORKLOAD_SYMBOLS = 600.0;
    localparam real DATA_SYMBOLS     = 300.0;
    localparam real ONE_SPAN_SYMBOLS = 400.0;
    localparam int  TAIL_SYMBOLS     = 1000;
    localparam real RESTART_SYMBOLS  = 20.0;

    // Latency bounds in symbols. The FFE cursor delay, the decision depth
    // and the centered store alone hold a triplet for 28.3 symbols (Design
    // Specification, section 3.13), so a shorter latency means that a stage
    // was skipped.
    localparam real LATENCY_LEAST    = 28.0;
    localparam real LATENCY_MOST     = 40.0;

    // Tail taps against the echo gain
    localparam real TAIL_SUM_LOW     = 0.8;
    localparam real TAIL_SUM_HIGH    = 1.2;
    localparam real TAIL_LAST_LOW    = 0.6;

    // Constant-line FFE probe per span: ADC level, MU (MU_ECHO 15, MU_FFE 5
    // and 1), LOOP with both timing shifts at 15, ADAPT, the symbols of
    // training on the level before data mode, and the data symbols
    localparam int          PROBE_LEVEL [2]    = '{-1800, 421};
    localparam logic [31:0] PROBE_MU [2]       = '{32'h0000_0C5F, 32'h0000_0C1F};
    localparam logic [31:0] PROBE_LOOP         = 32'h0000_00FF;
    localparam logic [31:0] PROBE_ADAPT [2]    = '{32'h2, 32'h1};
    localparam real         PROBE_FILL_SYMBOLS = 25.0;
    localparam real         PROBE_SYMBOLS      = 30.0;

    // Limits of the probe on the slicer error and on the spread of the taps
    localparam int          PROBE_ERROR_LIMIT  = 128;
    localparam int          PROBE_SPREAD       = 1024;

    // Core cycles checked after rst_n in scan mode
    localparam int          SCAN_CHECK_CYCLES  = 40;

    // Scan tester clock on all three clock pads, its input delay after the
    // rising edge, and the FFE cursor word written during the SRAM clear.
    // The clear ends in cycle 263 after the release, and the written word
    // must reach the span well before that.
    localparam real         TESTER_PERIOD_NS   = 50.0;
    localparam real         TESTER_INPUT_NS    = 10.0;
    localparam logic [31:0] SCAN_CURSOR        = 32'h0013_5791;
    localparam int          SCAN_ACCESS_CYCLES = 240;

    // Span A's clock stop in scan mode: the edges that the disabled span
    // misses, the timer cycle of its first edge after it is enabled again,
    // and the least distance in cycles between the accesses and the two
    // symbol boundaries that the check tells apart
    localparam int          STOP_EDGES         = 150;
    localparam int          STOP_RESUME_CYCLE  = 3;
    localparam int          STOP_MARGIN        = 4;

    // Precoder taps of span B in the disable run (P_k / 2^22)
    localparam int          PRECODER_INDEX [3] = '{1, 2, 96};
    localparam int          PRECODER_VALUE [3] = '{655360, -360448, 74565};

    // Constant level on span A's line in the disable run, and the FFE value
    // written to tap 31 and, negated, to tap 8. Below 16 the level leaves
    // both the echo step at MU_ECHO 15 and the FFE update sample at 0, so no
    // tap moves, and the FFE output is exactly 0 once its line holds the
    // level. Without tap 31 it would be -240.
    localparam int          CANCEL_LEVEL        = 15;
    localparam int          CANCEL_TAP          = 8_388_352;

    // Echo adaptation in data mode, disable run: span A's tap of phase 0
    // in lane 0 and of phase 1 in lane 1, the value written to both, ADAPT,
    // the data symbols sent before the write and the symbols waited after
    // it. An update is floor(e / 512) toward 0 with e about -4,000,000 x /
    // 2^18, which is 3 to 58 for |x| from 128 to 1,920, and one count more
    // either way is allowed for the level and the echo of the other taps.
    localparam int          DECAY_TAP [2]       = '{20, 116};
    localparam int          DECAY_VALUE         = 4_000_000;
    localparam int          DECAY_ADAPT         = 15;
    localparam real         DECAY_START_SYMBOLS = 120.0;
    localparam real         DECAY_SYMBOLS       = 45.0;
    localparam int          DECAY_STEP_LOW      = 2;
    localparam int          DECAY_STEP_HIGH     = 59;

    // Symbol kind of a data symbol in the DAC monitors
    localparam int          SYMBOL_DATA        = 2;

    localparam logic [1:0] CHIP   = 2'd0;
    localparam logic [1:0] SPAN_A = 2'd1;
    localparam logic [1:0] SPAN_B = 2'd2;

    // Chip registers
    localparam logic [11:0] CHIP_ID      = 12'h000;
    localparam logic [11:0] SPAN_ENABLE  = 12'h001;
    localparam logic [11:0] SPAN_RESET   = 12'h002;
    localparam logic [11:0] BIST_MODE    = 12'h003;
    localparam logic [11:0] ADC_RESET    = 12'h004;
    localparam logic [11:0] IRQ_STATUS   = 12'h005;
    localparam logic [11:0] IRQ_MASK     = 12'h006;
    localparam logic [11:0] BUS_ERROR    = 12'h007;

    // Span registers
    localparam logic [11:0] SPAN_ID      = 12'h000;
    localparam logic [11:0] MODE         = 12'h001;
    localparam logic [11:0] STATUS       = 12'h002;
    localparam logic [11:0] ADAPT        = 12'h003;
    localparam logic [11:0] MU           = 12'h004;
    localparam logic [11:0] LOOP         = 12'h005;
    localparam logic [11:0] SLIP_COUNT   = 12'h006;
    localparam logic [11:0] STORE_FILL   = 12'h007;
    localparam logic [11:0] SPAN_IRQ     = 12'h008;
    localparam logic [11:0] SPAN_MASK    = 12'h009;
    localparam logic [11:0] BIST_CTRL    = 12'h00A;
    localparam logic [11:0] BIST_RESULT  = 12'h00B;
    localparam logic [11:0] ECHO_COUNT   = 12'h00C;
    localparam logic [11:0] DECISIONS    = 12'h00D;
    localparam logic [11:0] TIMING_FREQ  = 12'h00E;
    localparam logic [11:0] RC_FREQ      = 12'h00F;
    localparam logic [11:0] TAP0         = 12'h100;
    localparam logic [11:0] TAP1         = 12'h200;
    localparam logic [11:0] EQ           = 12'h400;

    localparam int MODE_IDLE     = 0;
    localparam int MODE_TRAINING = 1;
    localparam int MODE_DATA     = 2;

    localparam logic [31:0] CHIP_ID_VALUE = 32'h4832_5201;
    localparam logic [31:0] CURSOR_GAIN   = 32'h0020_0000;
    localparam int          RC_NOMINAL    = 33209274;

    // ========================================================================
    // Clocks, reset and pins
    // ========================================================================

    real  core_period_ns;
    real  symbol_ns;
    real  conv_period_ns = CONV_PERIOD_NS;

    logic clk_core;
    logic clk_conv;
    logic clk_ring;
    logic rst_n;
    bit   tester_clock = 1'b0;

    logic       scan_en;
    logic       scan_mode;
    logic [1:0] scan_in;
    wire  [1:0] scan_out;

    wire  [3:0] adc_a_data;
    wire        adc_a_frame;
    wire  [3:0] dac_a_data;
    wire        dac_a_frame;
    wire        dac_a_clk;
    wire  [3:0] adc_b_data;
    wire        adc_b_frame;
    wire  [3:0] dac_b_data;
    wire        dac_b_frame;
    wire        dac_b_clk;
    wire        ring_in_data;
    wire        ring_in_frame;
    wire        ring_out_data;
    wire        ring_out_frame;
    wire        ring_irq;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 8.6296;
        end
        symbol_ns = 224.0 * core_period_ns;
    end

    // Each clock toggles at absolute times so that rounding to the time
    // precision does not build up. A chained test holds all three clocks
    // low and restarts them from a new time base, so that its clocks keep
    // the phases of a run of its own.
    real clock_base_ns = 0.0;
    bit  clocks_held   = 1'b0;

    initial begin : core_clock
        real period;
        real edge_ns;
        real now_ns;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 8.6296;
        end
        clk_core = 1'b0;
        edge_ns  = CORE_FIRST_NS;
        while (!tester_clock) begin
            now_ns = $realtime;
            #(clock_base_ns + edge_ns - now_ns);
            if (clocks_held) begin
                clk_core = 1'b0;
                wait (!clocks_held);
                edge_ns = CORE_FIRST_NS;
            end else if (!tester_clock) begin
                clk_core = ~clk_core;
                edge_ns  = edge_ns + period / 2.0;
            end
        end
    end

    initial begin : conv_clock
        real edge_ns;
        real now_ns;
        clk_conv = 1'b0;
        edge_ns  = CONV_FIRST_NS;
        while (!tester_clock) begin
            now_ns = $realtime;
            #(clock_base_ns + edge_ns - now_ns);
            if (clocks_held) begin
                clk_conv = 1'b0;
                wait (!clocks_held);
                edge_ns = CONV_FIRST_NS;
            end else if (!tester_clock) begin
                clk_conv = ~clk_conv;
                edge_ns  = edge_ns + conv_period_ns / 2.0;
            end
        end
    end

    initial begin : ring_clock
        real edge_ns;
        real now_ns;
        clk_ring = 1'b0;
        edge_ns  = RING_FIRST_NS;
        while (!tester_clock) begin
            now_ns = $realtime;
            #(clock_base_ns + edge_ns - now_ns);
            if (clocks_held) begin
                clk_ring = 1'b0;
                wait (!clocks_held);
                edge_ns = RING_FIRST_NS;
            end else if (!tester_clock) begin
                clk_ring = ~clk_ring;
                edge_ns  = edge_ns + RING_PERIOD_NS / 2.0;
            end
        end
    end

    // Scan tester clock
    // Once the test sets tester_clock, each clock process ends at its next
    // edge time, and this one drives all three pads from one statement
    // list, so that no domain sees another's edge a delta cycle early. The
    // first edge comes after the longest half period.
    initial begin
        wait (tester_clock);
        #(RING_PERIOD_NS);
        forever begin
            clk_core = 1'b1;
            clk_conv = 1'b1;
            clk_ring = 1'b1;
            #(TESTER_PERIOD_NS / 2.0);
            clk_core = 1'b0;
            clk_conv = 1'b0;
            clk_ring = 1'b0;
            #(TESTER_PERIOD_NS / 2.0);
        end
    end

    // rst_n falls just after time 0, so that every asynchronous reset that
    // rst_n drives directly sees a falling edge before the first clock edge,
    // whatever state the design starts in (sign-off's netlist runs start
    // from random values and from all ones). Nothing is judged before the
    // release.
    // The design's own checks (immediate assertions in the RTL) are off
    // until rst_n is first released: before that they would read registers
    // that still hold their start-up values.
    initial begin
        $assertoff(0, dut);
        rst_n = 1'b1;
        #0.1;
        rst_n = 1'b0;
    end

    initial begin
        scan_en   = 1'b0;
        scan_mode = 1'b0;
        scan_in   = 2'b00;
    end

    // ========================================================================
    // Design and bench models
    // ========================================================================

    h2r_top dut (
        .clk_core       (clk_core),
        .clk_conv       (clk_conv),
        .clk_ring       (clk_ring),
        .rst_n          (rst_n),
        .adc_a_data     (adc_a_data),
        .adc_a_frame    (adc_a_frame),
        .dac_a_data     (dac_a_data),
        .dac_a_frame    (dac_a_frame),
        .dac_a_clk      (dac_a_clk),
        .adc_b_data     (adc_b_data),
        .adc_b_frame    (adc_b_frame),
        .dac_b_data     (dac_b_data),
        .dac_b_frame    (dac_b_frame),
        .dac_b_clk      (dac_b_clk),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .ring_irq       (ring_irq),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // DAC monitors
    int          a_word_count;
    logic [15:0] a_word_value;
    longint      a_word_time_ps;
    int          a_symbol_count;
    int          a_symbol_kind;
    int          a_symbol_level;
    logic [2:0]  a_symbol_triplet;
    bit          a_symbol_clear;
    longint      a_symbol_time_ps;

    int          b_word_count;
    logic [15:0] b_word_value;
    longint      b_word_time_ps;
    int          b_symbol_count;
    int          b_symbol_kind;
    int          b_symbol_level;
    logic [2:0]  b_symbol_triplet;
    bit          b_symbol_clear;
    longint      b_symbol_time_ps;

    dac_monitor #(.NAME("dac_a")) u_dac_a (
        .rst_n          (rst_n),
        .dac_clk        (dac_a_clk),
        .dac_data       (dac_a_data),
        .dac_frame      (dac_a_frame),
        .word_count     (a_word_count),
        .word_value     (a_word_value),
        .word_time_ps   (a_word_time_ps),
        .symbol_count   (a_symbol_count),
        .symbol_kind    (a_symbol_kind),
        .symbol_level   (a_symbol_level),
        .symbol_triplet (a_symbol_triplet),
        .symbol_clear   (a_symbol_clear),
        .symbol_time_ps (a_symbol_time_ps)
    );

    dac_monitor #(.NAME("dac_b")) u_dac_b (
        .rst_n          (rst_n),
        .dac_clk        (dac_b_clk),
        .dac_data       (dac_b_data),
        .dac_frame      (dac_b_frame),
        .word_count     (b_word_count),
        .word_value     (b_word_value),
        .word_time_ps   (b_word_time_ps),
        .symbol_count   (b_symbol_count),
        .symbol_kind    (b_symbol_kind),
        .symbol_level   (b_symbol_level),
        .symbol_triplet (b_symbol_triplet),
        .symbol_clear   (b_symbol_clear),
        .symbol_time_ps (b_symbol_time_ps)
    );

    // ADC drivers, each with its span's own echo
    adc_driver #(.NAME("adc_a"), .CONV_PERIOD_NS(CONV_PERIOD_NS)) u_adc_a (
        .clk_conv     (clk_conv),
        .rst_n        (rst_n),
        .word_count   (a_word_count),
        .word_value   (a_word_value),
        .word_time_ps (a_word_time_ps),
        .adc_data     (adc_a_data),
        .adc_frame    (adc_a_frame)
    );

    adc_driver #(.NAME("adc_b"), .CONV_PERIOD_NS(CONV_PERIOD_NS)) u_adc_b (
        .clk_conv     (clk_conv),
        .rst_n        (rst_n),
        .word_count   (b_word_count),
        .word_value   (b_word_value),
        .word_time_ps (b_word_time_ps),
        .adc_data     (adc_b_data),
        .adc_frame    (adc_b_frame)
    );

    // Set when rst_n is first released (release_reset)
    bit     started;

    ring_host u_ring (
        .clk_ring       (clk_ring),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .listening      (started)
    );

    // Far end A's payload leaves on span B's DAC, and far end B's on span A's
    payload_checker #(.NAME("payload_a")) u_payload_a (
        .symbol_count   (b_symbol_count),
        .symbol_kind    (b_symbol_kind),
        .symbol_triplet (b_symbol_triplet),
        .symbol_clear   (b_symbol_clear),
        .symbol_time_ps (b_symbol_time_ps)
    );

    payload_checker #(.NAME("payload_b")) u_payload_b (
        .symbol_count   (a_symbol_count),
        .symbol_kind    (a_symbol_kind),
        .symbol_triplet (a_symbol_triplet),
        .symbol_clear   (a_symbol_clear),
        .symbol_time_ps (a_symbol_time_ps)
    );

    // ========================================================================
    // Reporting
    // ========================================================================

    int    failures;
    int    checks;
    string test_name;

    initial begin
        failures = 0;
        checks   = 0;
    end

    function automatic longint now_ps();
        real now_ns;
        // A product with $realtime is taken in whole time units, so copy it first
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    task automatic fail(string reason);
        failures++;
        $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    endtask

    task automatic check(bit condition, string reason);
        checks++;
        if (!condition) begin
            fail(reason);
        end
    endtask

    task automatic note(string text);
        $display("bench: %s (at %0.1f ns)", text, $realtime);
    endtask

    function automatic int model_errors();
        return u_ring.error_count + u_dac_a.error_count + u_dac_b.error_count
             + u_adc_a.error_count + u_adc_b.error_count
             + u_payload_a.error_count + u_payload_b.error_count;
    endfunction

    task automatic finish_run();
        int total;
        bit chained;

        // A test named by +then may follow
        chain_next(chained);
        if (chained) return;

        total = failures + model_errors();
        checks += u_ring.check_count;
        if (checks == 0) begin
            $display("BENCH FAIL %s: the run made no check", test_name);
            total++;
        end
        if (total == 0) begin
            note($sformatf("%s made %0d checks", test_name, checks));
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures in %0d checks", test_name, total, checks);
        end
        $finish;
    endtask

    // ========================================================================
    // Always-on checks
    // ========================================================================

    // Scan outputs stay low while scan_mode is 0, and ring_irq stays low
    // while no interrupt is unmasked.
    bit     irq_allowed;
    longint irq_quiet_from_ps;

    initial begin
        started           = 1'b0;
        irq_allowed       = 1'b0;
        irq_quiet_from_ps = 0;
    end

    longint irq_rise_ps;

    initial irq_rise_ps = 0;

    always @(posedge ring_irq) irq_rise_ps = now_ps();

    always @(posedge clk_ring) begin
        if (started && rst_n) begin
            if (!scan_mode && scan_out !== 2'b00) begin
                fail($sformatf("scan_out is %b with scan_mode 0", scan_out));
            end
            if (!irq_allowed && now_ps() > irq_quiet_from_ps && ring_irq !== 1'b0) begin
                fail("ring_irq high with every interrupt masked");
            end
        end
    end

    // Payload triplets of clear data symbols on each DAC against one value
    bit         pattern_watch;
    logic [2:0] pattern_expected;
    int         pattern_good [2];
    int         pattern_bad [2];

    initial begin
        pattern_watch    = 1'b0;
        pattern_expected = 3'b000;
        pattern_good     = '{0, 0};
        pattern_bad      = '{0, 0};
    end

    always @(a_symbol_count) begin
        if (pattern_watch && a_symbol_kind == SYMBOL_DATA && a_symbol_clear) begin
            if (a_symbol_triplet == pattern_expected) pattern_good[0]++;
            else pattern_bad[0]++;
        end
    end

    always @(b_symbol_count) begin
        if (pattern_watch && b_symbol_kind == SYMBOL_DATA && b_symbol_clear) begin
            if (b_symbol_triplet == pattern_expected) pattern_good[1]++;
            else pattern_bad[1]++;
        end
    end

    // ========================================================================
    // Ring access
    // ========================================================================

    // Each call only fills the request of the ring host and waits for it,
    // so that a call site stays small. The waits are made on the change of
    // served_count alone. A wait on an expression with the call's own ticket
    // became one trigger per call site, and the simulator tested all of
    // them in every evaluation.
    task automatic wait_ring_free();
        while (u_ring.served_count != u_ring.request_count) begin
            @(u_ring.served_count);
        end
    endtask

    task automatic wait_served(int ticket);
        while (u_ring.served_count < ticket) begin
            @(u_ring.served_count);
        end
    endtask

    task automatic ring_request(bit write, logic [1:0] target, logic [11:0] address,
                                logic [31:0] write_data, bit expect_error, bit compare,
                                logic [31:0] expected, logic [31:0] mask, string name);
        int ticket;
        wait_ring_free();
        u_ring.request_write        = write;
        u_ring.request_target       = target;
        u_ring.request_address      = address;
        u_ring.request_data         = write_data;
        u_ring.request_expect_error = expect_error;
        u_ring.request_compare      = compare;
        u_ring.request_expected     = expected;
        u_ring.request_mask         = mask;
        u_ring.request_name         = name;
        u_ring.request_overrun      = 1'b0;
        u_ring.request_count        = u_ring.request_count + 1;
        ticket                      = u_ring.request_count;
        wait_served(ticket);
    endtask

    task automatic write_reg(logic [1:0] target, logic [11:0] address, logic [31:0] data,
                             bit expect_error = 1'b0);
        ring_request(1'b1, target, address, data, expect_error, 1'b0, 32'h0, 32'h0, "");
    endtask

    task automatic read_reg(input logic [1:0] target, input logic [11:0] address,
                            output logic [31:0] data, input bit expect_error = 1'b0);
        ring_request(1'b0, target, address, 32'h0, expect_error, 1'b0, 32'h0, 32'h0, "");
        data = u_ring.result_data;
    endtask

    task automatic expect_reg(logic [1:0] target, logic [11:0] address, logic [31:0] expected,
                              logic [31:0] mask, string name);
        ring_request(1'b0, target, address, 32'h0, 1'b0, 1'b1, expected, mask, name);
    endtask

    task automatic overrun_pair(logic [47:0] first, logic [47:0] second);
        int ticket;
        wait_ring_free();
        u_ring.request_write   = first[47];
        u_ring.request_target  = first[46:45];
        u_ring.request_address = first[43:32];
        u_ring.request_second  = second;
        u_ring.request_overrun = 1'b1;
        u_ring.request_count   = u_ring.request_count + 1;
        ticket                 = u_ring.request_count;
        wait_served(ticket);
    endtask

    function automatic string span_name(logic [1:0] target);
        return (target == SPAN_A) ? "span A" : "span B";
    endfunction

    task automatic set_mode(logic [1:0] target, int mode);
        write_reg(target, MODE, mode);
    endtask

    function automatic logic [11:0] echo_address(int phase, int tap);
        int lane;
        lane = tap / 96;
        return ((lane == 0) ? TAP0 : TAP1) + 12'(phase * 128 + tap - 96 * lane);
    endfunction

    task automatic read_tap(input logic [1:0] target, input logic [11:0] address,
                            output int value);
        logic [31:0] data;
        read_reg(target, address, data);
        check(data[31:24] == {8{data[23]}},
              $sformatf("tap word %03h reads %08h, not sign-extended", address, data));
        value = int'($signed(data));
    endtask

    // ========================================================================
    // Timing helpers
    // ========================================================================

    task automatic wait_symbols(real count);
        #(count * symbol_ns);
    endtask


    // ========================================================================
    // Case files
    // ========================================================================

    localparam int SCHEDULE_LIMIT = 8;
    localparam int ECHO_LIMIT     = 8;

    int    case_samples;
    real   case_ppm [2];
    int    case_quiet;
    int    case_train;
    int    case_data;
    real   case_first [2];
    real   case_training_time [2];
    int    case_echo_count;
    int    case_echo_delay [ECHO_LIMIT];
    real   case_echo_gain [ECHO_LIMIT];
    int    case_echo_peak;
    int    schedule_count;
    int    schedule_symbol [SCHEDULE_LIMIT];
    logic [31:0] schedule_mu [SCHEDULE_LIMIT];
    logic [31:0] schedule_loop [SCHEDULE_LIMIT];
    int    case_mode_delay;
    real   far_symbol_samples [2];
    real   far_symbol_ps [2];

    function automatic logic [31:0] hex_word(string text);
        logic [31:0] value;
        value = '0;
        if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
            text = text.substr(2, text.len() - 1);
        end
        void'($sscanf(text, "%h", value));
        return value;
    endfunction

    // Splits a line at blanks into at most 16 words
    function automatic int split_words(string line, output string words [16]);
        int    count;
        string word;
        count = 0;
        word  = "";
        for (int i = 0; i <= line.len(); i++) begin
            if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n"
                || line[i] == "\r") begin
                if (word.len() > 0 && count < 16) begin
                    words[count] = word;
                    count++;
                end
                word = "";
            end else begin
                word = {word, string'(line[i])};
            end
        end
        return count;
    endfunction

    // Every key of the case file that the bench needs must be present
    task automatic load_case(string name, output bit ok);
        string path;
        string line;
        string key;
        string value;
        string mu_text;
        string loop_text;
        int    handle;
        int    found;
        int    fields;
        int    first_sample [2];
        real   first_time [2];
        bit    have_time [2];
        bit    loaded;
        string words [16];
        ok              = 1'b0;
        found           = 0;
        have_time[0]    = 1'b0;
        have_time[1]    = 1'b0;
        case_echo_count = 0;
        schedule_count  = 0;
        path   = {"tests/cases/", name, "/case.txt"};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while ($fgets(line, handle)) begin
            if ($sscanf(line, "%s %s", key, value) != 2) begin
                continue;
            end
            case (key)
                "samples":               begin void'($sscanf(value, "%d", case_samples)); found |= 1 << 0; end
                "ppm_a":                 begin void'($sscanf(value, "%f", case_ppm[0])); found |= 1 << 1; end
                "ppm_b":                 begin void'($sscanf(value, "%f", case_ppm[1])); found |= 1 << 2; end
                "train_symbols":         begin void'($sscanf(value, "%d", case_train)); found |= 1 << 3; end
                "data_symbols":          begin void'($sscanf(value, "%d", case_data)); found |= 1 << 4; end
                "first_data_sample_a":   begin void'($sscanf(value, "%d", first_sample[0])); found |= 1 << 5; end
                "first_data_sample_b":   begin void'($sscanf(value, "%d", first_sample[1])); found |= 1 << 6; end
                "quiet_symbols":         begin void'($sscanf(value, "%d", case_quiet)); found |= 1 << 7; end
                "first_training_time_a": begin void'($sscanf(value, "%f", case_training_time[0])); found |= 1 << 8; end
                "first_training_time_b": begin void'($sscanf(value, "%f", case_training_time[1])); found |= 1 << 9; end
                "echo_peak":             begin void'($sscanf(value, "%d", case_echo_peak)); found |= 1 << 10; end
                "mode_data_delay":       begin void'($sscanf(value, "%d", case_mode_delay)); found |= 1 << 11; end
                "echo_delays": begin
                    fields = split_words(line, words);
                    case_echo_count = fields - 1;
                    for (int tap = 0; tap < case_echo_count && tap < ECHO_LIMIT; tap++) begin
                        case_echo_delay[tap] = words[tap + 1].atoi();
                    end
                    found |= 1 << 12;
                end
                "echo_gains": begin
                    fields = split_words(line, words);
                    if (fields - 1 != case_echo_count) begin
                        fail($sformatf("%s: %0d echo gains for %0d delays", path, fields - 1,
                                       case_echo_count));
                        return;
                    end
                    for (int tap = 0; tap < case_echo_count && tap < ECHO_LIMIT; tap++) begin
                        case_echo_gain[tap] = words[tap + 1].atoreal();
                    end
                    found |= 1 << 13;
                end
                "schedule": begin
                    if (schedule_count < SCHEDULE_LIMIT
                        && $sscanf(line, "%s %d %s %s", key, schedule_symbol[schedule_count],
                                   mu_text, loop_text) == 4) begin
                        schedule_mu[schedule_count]   = hex_word(mu_text);
                        schedule_loop[schedule_count] = hex_word(loop_text);
                        schedule_count++;
                    end
                    found |= 1 << 14;
                end
                "first_data_time_a":     begin void'($sscanf(value, "%f", first_time[0])); have_time[0] = 1'b1; end
                "first_data_time_b":     begin void'($sscanf(value, "%f", first_time[1])); have_time[1] = 1'b1; end
                default: ;
            endcase
        end
        $fclose(handle);
        if (found != 15'h7FFF) begin
            fail($sformatf("%s lacks keys (found mask %04h of 7fff)", path, found));
            return;
        end
        if (case_echo_count < 1 || schedule_count < 1 || schedule_symbol[0] != 0) begin
            fail($sformatf("%s: no echo path or no schedule from symbol 0", path));
            return;
        end
        for (int span = 0; span < 2; span++) begin
            case_first[span]         = have_time[span] ? first_time[span] : real'(first_sample[span]);
            far_symbol_samples[span] = ADC_RATE_HZ / (LOCAL_BAUD * (1.0 + case_ppm[span] * 1.0e-6));
            far_symbol_ps[span]      = far_symbol_samples[span] * 8.0 * conv_period_ns * 1000.0;
        end
        note($sformatf("case %s: %0d samples, ppm %0.1f and %0.1f, %0d quiet, %0d training and %0d data symbols",
                       name, case_samples, case_ppm[0], case_ppm[1], case_quiet, case_train, case_data));

        u_adc_a.load({"tests/cases/", name, "/far_a.hex"}, case_samples, loaded);
        if (!loaded) return;
        u_adc_b.load({"tests/cases/", name, "/far_b.hex"}, case_samples, loaded);
        if (!loaded) return;
        u_payload_a.load({"tests/cases/", name, "/payload_a.hex"}, case_data, loaded);
        if (!loaded) return;
        u_payload_b.load({"tests/cases/", name, "/payload_b.hex"}, case_data, loaded);
        if (!loaded) return;

        // Both spans see the echo path of the case
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        for (int tap = 0; tap < case_echo_count; tap++) begin
            u_adc_a.u_echo.add_tap(case_echo_delay[tap], case_echo_gain[tap]);
            u_adc_b.u_echo.add_tap(case_echo_delay[tap], case_echo_gain[tap]);
        end
        ok = 1'b1;
    endtask

    // Far-end timing, known once the first frame after reset has started
    task automatic set_payload_timing();
        wait (u_adc_a.running && u_adc_b.running);
        u_payload_a.set_timing(u_adc_a.sample_time_ps(case_first[0]), far_symbol_ps[0],
                               symbol_ns * 1000.0);
        u_payload_b.set_timing(u_adc_b.sample_time_ps(case_first[1]), far_symbol_ps[1],
                               symbol_ns * 1000.0);
    endtask

    // ========================================================================
    // Bring-up
    // ========================================================================

    // The first request frame starts in the first clk_ring cycle after the
    // ring domain's two-stage reset synchronizer releases.
    task automatic release_reset(bit first_access_check);
        logic [31:0] data;
        @(posedge clk_ring);
        #(RING_PERIOD_NS / 2.0);
        rst_n = 1'b1;
        started = 1'b1;
        $asserton(0, dut);
        @(posedge clk_ring);
        if (first_access_check) begin
            read_reg(CHIP, CHIP_ID, data);
            check(data == CHIP_ID_VALUE,
                  $sformatf("first access after rst_n reads CHIP_ID %08h", data));
        end
    endtask

    task automatic enable_spans(logic [1:0] mask);
        write_reg(CHIP, SPAN_ENABLE, {30'h0, mask});
    endtask

    // Entry to training of each span, when its MODE write completed
    longint training_entry_ps [2];

    function automatic logic [1:0] span_target(int span);
        return (span == 0) ? SPAN_A : SPAN_B;
    endfunction

    function automatic longint training_symbol_ps(int span, int symbol);
        return training_entry_ps[span] + longint'(real'(symbol) * symbol_ns * 1000.0);
    endfunction

    // Schedule entry 0 comes with the MODE write, the later entries follow
    // at their local symbols in a process of their own.
    task automatic start_training(int span, bit follow_schedule);
        write_reg(span_target(span), MU, schedule_mu[0]);
        write_reg(span_target(span), LOOP, schedule_loop[0]);
        set_mode(span_target(span), MODE_TRAINING);
        training_entry_ps[span] = u_ring.request_end_ps;
        if (follow_schedule) begin
            fork
                run_schedule(span);
            join_none
        end
    endtask

    task automatic run_schedule(int span);
        longint due_ps;
        for (int entry = 1; entry < schedule_count; entry++) begin
            due_ps = training_symbol_ps(span, schedule_symbol[entry])
                   - longint'(49.0 * RING_PERIOD_NS * 1000.0);
            if (due_ps > now_ps()) begin
                #(real'(due_ps - now_ps()) / 1000.0);
            end
            write_reg(span_target(span), MU, schedule_mu[entry]);
            note($sformatf("%s schedule: MU %04h at local symbol %0.1f", span_name(span_target(span)),
                           schedule_mu[entry],
                           real'(u_ring.request_end_ps - training_entry_ps[span]) / (symbol_ns * 1000.0)));
            write_reg(span_target(span), LOOP, schedule_loop[entry]);
        end
    endtask

    // Reset, both spans enabled, then the host procedure of the case
    task automatic bring_up(string name, bit follow_schedule, output bit ok);
        load_case(name, ok);
        if (!ok) return;
        release_reset(1'b1);
        enable_spans(2'b11);
        start_training(0, follow_schedule);
        start_training(1, follow_schedule);
        set_payload_timing();
    endtask

    // MODE is written to data three local symbols after the instant that
    // lies mode_data_delay far-end symbols past the arrival of the first
    // data symbol. The write is started so that its last request bit falls
    // on that instant. A write is never made early, so when the two
    // instants are closer than one access (4.3 symbols with the response),
    // the later span follows as soon as the ring is free.
    function automatic longint data_instant_ps(int span);
        real index;
        index = case_first[span] + real'(case_mode_delay) * far_symbol_samples[span];
        return longint'((span == 0 ? u_adc_a.sample_time_ps(index) : u_adc_b.sample_time_ps(index))
                        + 3.0 * symbol_ns * 1000.0);
    endfunction

    task automatic enter_data();
        int     order [2];
        longint start_ps;
        order[0] = (data_instant_ps(0) <= data_instant_ps(1)) ? 0 : 1;
        order[1] = 1 - order[0];
        for (int i = 0; i < 2; i++) begin
            start_ps = data_instant_ps(order[i]) - longint'(49.0 * RING_PERIOD_NS * 1000.0);
            if (start_ps > now_ps()) begin
                #(real'(start_ps - now_ps()) / 1000.0);
            end
            set_mode(span_target(order[i]), MODE_DATA);
            note($sformatf("%s MODE data %0.2f local symbols after its instant",
                           span_name(span_target(order[i])),
                           real'(u_ring.request_end_ps - data_instant_ps(order[i])) / (symbol_ns * 1000.0)));
        end
    endtask

    // Waits until both far ends are a few symbols before their data
    task automatic wait_far_data();
        longint due_ps;
        due_ps = data_instant_ps(0) - longint'(8.0 * symbol_ns * 1000.0);
        if (due_ps > now_ps()) begin
            #(real'(due_ps - now_ps()) / 1000.0);
        end
    endtask

    task automatic wait_lock(int which, real symbols);
        real waited;
        waited = 0.0;
        while (waited < symbols) begin
            if (which == 0 && u_payload_a.locks > 0) return;
            if (which == 1 && u_payload_b.locks > 0) return;
            wait_symbols(4.0);
            waited += 4.0;
        end
        fail($sformatf("payload %s never appeared on the other span's DAC", which == 0 ? "a" : "b"));
    endtask

    // Both directions locked, then checked for a number of symbols
    task automatic check_payloads(real symbols);
        wait_symbols(symbols);
        check(u_payload_a.good > 0 && u_payload_b.good > 0, "payload was not checked");
    endtask

    // The echo that the bench adds while the spans train stays within the
    // case's training peak, which the vector generator found over 3,000
    // symbols of the same training sequence.
    task automatic check_echo_peak();
        int peak;
        peak = (u_adc_a.echo_peak > u_adc_b.echo_peak) ? u_adc_a.echo_peak : u_adc_b.echo_peak;
        note($sformatf("training echo peak %0d and %0d counts, case %0d", u_adc_a.echo_peak,
                       u_adc_b.echo_peak, case_echo_peak));
        check(peak <= case_echo_peak + case_echo_peak / 20 && peak >= case_echo_peak / 2,
              $sformatf("training echo peak %0d against the case's %0d", peak, case_echo_peak));
    endtask

    // ========================================================================
    // Throughput
    // ========================================================================

    task automatic read_count(logic [1:0] target, logic [11:0] address, output longint count,
                              output longint time_ps);
        logic [31:0] data;
        read_reg(target, address, data);
        count   = longint'(data);
        time_ps = u_ring.response_start_ps;
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    // A count difference over a window is known to one item, so the rate
    // is checked within one and a half items of the window.
    function automatic real rate_margin(real cycles, longint items);
        return 1.5 * cycles / real'(items) + 0.02;
    endfunction

    // Far-end symbols from the first training symbol at the ADC pins to the
    // window, in which the FFE, DFE and timing loop of both spans pull in
    localparam real FULL_LOAD_SETTLE = 300.0;

    // Far-end training at the ADC pins, from its first symbol
    function automatic longint far_training_ps(int span, real symbols);
        real index;
        index = case_training_time[span] + symbols * far_symbol_samples[span];
        return longint'((span == 0) ? u_adc_a.sample_time_ps(index) : u_adc_b.sample_time_ps(index));
    endfunction

    function automatic longint full_load_start_ps();
        longint start [2];
        for (int span = 0; span < 2; span++) begin
            start[span] = far_training_ps(span, FULL_LOAD_SETTLE);
        end
        return (start[0] > start[1]) ? start[0] : start[1];
    endfunction

    // Least-squares slope of read time against count, in clk_core cycles
    // per item. A read can see the count up to one item after its last
    // step, and the fit over all reads of the window averages that out.
    function automatic real fit_cycles(longint times [$], longint counts [$], int reads);
        real mean_time;
        real mean_count;
        real covariance;
        real variance;
        mean_time  = 0.0;
        mean_count = 0.0;
        for (int i = 0; i < reads; i++) begin
            mean_time  += real'(times[i] - times[0]) / real'(reads);
            mean_count += real'(counts[i] - counts[0]) / real'(reads);
        end
        covariance = 0.0;
        variance   = 0.0;
        for (int i = 0; i < reads; i++) begin
            covariance += (real'(counts[i] - counts[0]) - mean_count)
                        * (real'(times[i] - times[0]) - mean_time);
            variance   += (real'(counts[i] - counts[0]) - mean_count) ** 2;
        end
        return covariance / variance / (core_period_ns * 1000.0);
    endfunction

    task automatic test_workload();
        bit          ok;
        longint      count_times [2][2][$];
        longint      count_values [2][2][$];
        longint      count;
        longint      stamp;
        longint      items [2];
        real         cycles [2];
        real         expected_decision;
        real         worst_echo;
        real         worst_decision;
        longint      window_end_ps;
        logic [11:0] count_address [2];
        logic [11:0] tap_address [2];
        logic [31:0] tap_last [2][2];
        int          intervals [2][2];
        int          moved [2][2];
        int          rounds;
        logic [31:0] data;

        bring_up("workload", 1'b1, ok);
        if (!ok) return;

        // Full load: both spans training on the far ends' training signal
        if (full_load_start_ps() > now_ps()) begin
            #(real'(full_load_start_ps() - now_ps()) / 1000.0);
        end
        note($sformatf("full-load window opens at local symbol %0.1f of span B",
                       real'(now_ps() - training_entry_ps[1]) / (symbol_ns * 1000.0)));

        // Counts and taps read through the window
        // The tap reads are host accesses on port B of u_eq beside the FFE
        // and DFE write-backs. A tap word that reads the same in two
        // successive rounds had no update in between, or updates that
        // cancelled, as a trained FFE cursor's did in one round of 17. A word
        // must therefore move in most rounds, not in every one.
        count_address = '{ECHO_COUNT, DECISIONS};
        tap_address   = '{EQ + 12'd8, EQ + 12'd64};
        intervals     = '{'{0, 0}, '{0, 0}};
        moved         = '{'{0, 0}, '{0, 0}};
        rounds        = 0;
        window_end_ps = now_ps() + longint'(WORKLOAD_SYMBOLS * symbol_ns * 1000.0);
        while (rounds < 2 || now_ps() < window_end_ps) begin
            for (int span = 0; span < 2; span++) begin
                for (int kind = 0; kind < 2; kind++) begin
                    read_count(span_target(span), count_address[kind], count, stamp);
                    count_values[span][kind].push_back(count);
                    count_times[span][kind].push_back(stamp);
                end
            end
            for (int span = 0; span < 2; span++) begin
                for (int unit = 0; unit < 2; unit++) begin
                    read_reg(span_target(span), tap_address[unit], data);
                    if (rounds > 0) begin
                        intervals[span][unit]++;
                        if (data != tap_last[span][unit]) moved[span][unit]++;
                    end
                    tap_last[span][unit] = data;
                end
            end
            rounds++;
        end

        // Window inside both far ends' training
        for (int span = 0; span < 2; span++) begin
            check(now_ps() < far_training_ps(span, real'(case_train)),
                  $sformatf("far end %s stopped training before the window closed", span == 0 ? "A" : "B"));
        end

        // Taps
        for (int span = 0; span < 2; span++) begin
            note($sformatf("%s: FFE cursor moved in %0d of %0d rounds, DFE tap 1 in %0d of %0d",
                           span_name(span_target(span)), moved[span][0], intervals[span][0],
                           moved[span][1], intervals[span][1]));
            for (int unit = 0; unit < 2; unit++) begin
                check(2 * moved[span][unit] > intervals[span][unit],
                      $sformatf("%s %s tap held in %0d of %0d rounds", span_name(span_target(span)),
                                unit == 0 ? "FFE" : "DFE", intervals[span][unit] - moved[span][unit],
                                intervals[span][unit]));
            end
        end

        // Intervals
        worst_echo     = 0.0;
        worst_decision = 0.0;
        for (int span = 0; span < 2; span++) begin
            for (int kind = 0; kind < 2; kind++) begin
                items[kind]  = count_values[span][kind][rounds - 1] - count_values[span][kind][0];
                cycles[kind] = 0.0;
                if (items[kind] > 0) begin
                    cycles[kind] = fit_cycles(count_times[span][kind], count_values[span][kind], rounds);
                end
            end
            expected_decision = 224.0 / (1.0 + case_ppm[span] * 1.0e-6);
            note($sformatf("%s: %0.3f cycles per echo-cancelled sample, %0.3f per decision, %0d reads",
                           span_name(span_target(span)), cycles[0], cycles[1], rounds));
            check(items[0] > 0 && cycles[0] > 112.0 - rate_margin(112.0, items[0])
                  && cycles[0] < 112.0 + rate_margin(112.0, items[0]),
                  $sformatf("%s makes %0d echo-cancelled samples, one every %0.3f cycles",
                            span_name(span_target(span)), items[0], cycles[0]));
            check(items[1] > 0 && cycles[1] > expected_decision - rate_margin(224.0, items[1])
                  && cycles[1] < expected_decision + rate_margin(224.0, items[1]),
                  $sformatf("%s makes %0d decisions, one every %0.3f cycles, far end sends every %0.3f",
                            span_name(span_target(span)), items[1], cycles[1], expected_decision));
            if (cycles[0] > worst_echo) worst_echo = cycles[0];
            if (cycles[1] > worst_decision) worst_decision = cycles[1];
        end
        $display("FIGURE echo_sample_cycles %0.1f", worst_echo);
        $display("FIGURE decision_cycles %0.1f", worst_decision);

        // Two frame restarts on each ADC port delay the sample stream by six
        // clk_conv cycles, so the lag error falls to about -0.75 samples,
        // outside the fill loop's window. The rate converter must recenter
        // and keep its frequency word.
        u_adc_a.frame_restarts = 2;
        u_adc_b.frame_restarts = 2;
        wait_symbols(RESTART_SYMBOLS);
        check(u_adc_a.frame_restarts == 0 && u_adc_b.frame_restarts == 0,
              "ADC frame restarts not sent");

        // Rate converter near its nominal word, both spans still training
        for (int span = 0; span < 2; span++) begin
            read_reg(span_target(span), RC_FREQ, data);
            check(rc_near_nominal(data), $sformatf("span %0d RC_FREQ %0d far from nominal", span, data));
            expect_reg(span_target(span), STATUS, 32'h0000_0101, 32'h0000_01F7, "STATUS in training");
        end
        check_echo_peak();
    endtask

    // The nominal word is for the specification's clocks; the bench's clocks
    // are within a few ppm of them.
    function automatic bit rc_near_nominal(logic [31:0] word);
        real expected;
        real ratio;
        expected = real'(RC_NOMINAL) * (112.0 * core_period_ns) / (8.0 * CONV_PERIOD_NS)
                 / (112.0 * 8.6296 / (8.0 * 61.035));
        ratio = real'(word) / expected;
        return ratio > 0.9998 && ratio < 1.0002;
    endfunction

    // ========================================================================
    // Test: data
    // ========================================================================

    task automatic test_data();
        bit  ok;
        real worst;
        logic [31:0] data;

        bring_up("data", 1'b1, ok);
        if (!ok) return;
        wait_far_data();
        check_echo_peak();
        enter_data();
        u_payload_a.search(1'b0);
        u_payload_b.search(1'b0);
        wait_lock(0, 200.0);
        wait_lock(1, 200.0);
        check_payloads(DATA_SYMBOLS);

        for (int span = 0; span < 2; span++) begin
            logic [1:0] target;
            target = (span == 0) ? SPAN_A : SPAN_B;
            expect_reg(target, MODE, MODE_DATA, 32'h3, "MODE in data mode");
            expect_reg(target, STATUS, 32'h0000_0182, 32'h0000_01F7, "STATUS in data mode");
            expect_reg(target, SLIP_COUNT, 32'h0, 32'hFFFF, "SLIP_COUNT at +-50 ppm");
            read_reg(target, STORE_FILL, data);
            check(data[4:0] >= 5'd6 && data[4:0] <= 5'd10,
                  $sformatf("%s store fill %0d is not centered", span_name(target), data[4:0]));
        end

        check(u_payload_a.good >= int'(0.9 * DATA_SYMBOLS) && u_payload_b.good >= int'(0.9 * DATA_SYMBOLS),
              $sformatf("only %0d and %0d triplets checked", u_payload_a.good, u_payload_b.good));
        check(u_payload_a.latency_max - u_payload_a.latency_min < 2.0
              && u_payload_b.latency_max - u_payload_b.latency_min < 2.0,
              "latency moved by two symbols or more at +-50 ppm");
        note($sformatf("latency A to B %0.2f, B to A %0.2f symbols",
                       u_payload_a.latency_first, u_payload_b.latency_first));
        worst = (u_payload_a.latency_first > u_payload_b.latency_first)
              ? u_payload_a.latency_first : u_payload_b.latency_first;
        check(worst <= LATENCY_MOST, $sformatf("latency %0.2f symbols above %0.0f", worst, LATENCY_MOST));
        check(u_payload_a.latency_min >= LATENCY_LEAST && u_payload_b.latency_min >= LATENCY_LEAST,
              $sformatf("latency A to B %0.2f, B to A %0.2f symbols, below the %0.0f of the fixed stages",
                        u_payload_a.latency_min, u_payload_b.latency_min, LATENCY_LEAST));
        $display("FIGURE latency_symbols %0.2f", worst);
    endtask

    // ========================================================================
    // Test: idle
    // ========================================================================

    task automatic test_idle();
        bit          ok;
        logic [31:0] data;

        load_case("workload", ok);
        if (!ok) return;
        u_dac_a.watch_zero(0);
        u_dac_b.watch_zero(0);
        release_reset(1'b1);

        // Chip registers at reset
        expect_reg(CHIP, CHIP_ID,     CHIP_ID_VALUE, 32'hFFFF_FFFF, "CHIP_ID");
        expect_reg(CHIP, SPAN_ENABLE, 32'h0, 32'hFFFF_FFFF, "SPAN_ENABLE at reset");
        expect_reg(CHIP, SPAN_RESET,  32'h0, 32'hFFFF_FFFF, "SPAN_RESET at reset");
        expect_reg(CHIP, BIST_MODE,   32'h0, 32'hFFFF_FFFF, "BIST_MODE at reset");
        expect_reg(CHIP, ADC_RESET,   32'h0, 32'hFFFF_FFFF, "ADC_RESET at reset");
        expect_reg(CHIP, IRQ_STATUS,  32'h0, 32'hFFFF_FFFF, "IRQ_STATUS at reset");
        expect_reg(CHIP, IRQ_MASK,    32'h0, 32'hFFFF_FFFF, "IRQ_MASK at reset");
        expect_reg(CHIP, BUS_ERROR,   32'h0, 32'hFFFF_FFFF, "BUS_ERROR at reset");
        expect_reg(CHIP, 12'h008,     32'h0, 32'hFFFF_FFFF, "unlisted chip address 008");
        expect_reg(CHIP, 12'hFFF,     32'h0, 32'hFFFF_FFFF, "unlisted chip address fff");

        // Read-only and unlisted words ignore writes
        write_reg(CHIP, CHIP_ID, 32'h0);
        expect_reg(CHIP, CHIP_ID, CHIP_ID_VALUE, 32'hFFFF_FFFF, "CHIP_ID after a write");
        write_reg(CHIP, 12'h008, 32'hFFFF_FFFF);
        expect_reg(CHIP, 12'h008, 32'h0, 32'hFFFF_FFFF, "unlisted chip address after a write");
        write_reg(CHIP, IRQ_STATUS, 32'h7);
        expect_reg(CHIP, IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write");
        write_reg(CHIP, IRQ_MASK, 32'h7);
        expect_reg(CHIP, IRQ_MASK, 32'h7, 32'h7, "IRQ_MASK read back");
        write_reg(CHIP, IRQ_MASK, 32'h0);

        // A disabled span answers with an error
        read_reg(SPAN_A, SPAN_ID, data, 1'b1);
        check(data == 32'h0, "disabled span returns data");
        expect_reg(CHIP, BUS_ERROR, 32'h1, 32'hF, "BUS_ERROR after a disabled-span read");
        expect_reg(CHIP, IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS bus error");

        // Bus error interrupt through the mask to ring_irq
        irq_allowed = 1'b1;
        write_reg(CHIP, IRQ_MASK, 32'h4);
        repeat (4) @(posedge clk_ring);
        check(ring_irq === 1'b1, "ring_irq low with a bus error unmasked");
        write_reg(CHIP, BUS_ERROR, 32'h1);
        repeat (4) @(posedge clk_ring);
        check(ring_irq === 1'b0, "ring_irq high after BUS_ERROR was cleared");
        expect_reg(CHIP, BUS_ERROR, 32'h0, 32'hF, "BUS_ERROR after clear");
        write_reg(CHIP, IRQ_MASK, 32'h0);
        irq_quiet_from_ps = now_ps() + 1000000;
        irq_allowed = 1'b0;

        // Reserved target
        read_reg(2'd3, SPAN_ID, data, 1'b1);
        check(data == 32'h0, "reserved target returns data");
        expect_reg(CHIP, BUS_ERROR, 32'h4, 32'hF, "BUS_ERROR after a reserved-target read");
        write_reg(CHIP, BUS_ERROR, 32'h4);

        // A request during a response is dropped
        overrun_pair({1'b0, CHIP, 1'b0, CHIP_ID, 32'h0}, {1'b0, CHIP, 1'b0, IRQ_MASK, 32'h0});
        check(u_ring.result_answered && u_ring.result_data == CHIP_ID_VALUE,
              "first of two overlapping requests not answered");
        expect_reg(CHIP, BUS_ERROR, 32'h8, 32'hF, "BUS_ERROR after an overrun");
        write_reg(CHIP, BUS_ERROR, 32'h8);
        expect_reg(CHIP, BUS_ERROR, 32'h0, 32'hF, "BUS_ERROR after clear");

        // A span in soft reset answers with an error even while disabled
        write_reg(CHIP, SPAN_RESET, 32'h2);
        read_reg(SPAN_B, MODE, data, 1'b1);
        write_reg(CHIP, SPAN_RESET, 32'h0);
        write_reg(CHIP, BUS_ERROR, 32'hF);

        // Spans enabled in idle mode: span registers at reset
        enable_spans(2'b11);
        for (int span = 0; span < 2; span++) begin
            logic [1:0] target;
            target = (span == 0) ? SPAN_A : SPAN_B;
            expect_reg(target, SPAN_ID,     32'h1,    32'hFFFF_FFFF, "SPAN_ID");
            expect_reg(target, MODE,        32'h0,    32'hFFFF_FFFF, "MODE at reset");
            expect_reg(target, STATUS,      32'h4,    32'h0000_00FF, "STATUS at reset");
            expect_reg(target, ADAPT,       32'h8,    32'hFFFF_FFFF, "ADAPT at reset");
            expect_reg(target, MU,          32'h0CA8, 32'hFFFF_FFFF, "MU at reset");
            expect_reg(target, LOOP,        32'h0064, 32'hFFFF_FFFF, "LOOP at reset");
            expect_reg(target, SLIP_COUNT,  32'h0,    32'hFFFF_FFFF, "SLIP_COUNT at reset");
            expect_reg(target, STORE_FILL,  32'h0,    32'hFFFF_FFFF, "STORE_FILL at reset");
            expect_reg(target, SPAN_IRQ,    32'h0,    32'hFFFF_FFFF, "span IRQ_STATUS at reset");
            expect_reg(target, SPAN_MASK,   32'h0,    32'hFFFF_FFFF, "span IRQ_MASK at reset");
            expect_reg(target, BIST_RESULT, 32'h0,    32'hFFFF_FFFF, "BIST_RESULT at reset");
            expect_reg(target, ECHO_COUNT,  32'h0,    32'hFFFF_FFFF, "ECHO_COUNT in idle");
            expect_reg(target, DECISIONS,   32'h0,    32'hFFFF_FFFF, "DECISIONS in idle");
            expect_reg(target, 12'h010,     32'h0,    32'hFFFF_FFFF, "unlisted span address 010");
            expect_reg(target, 12'h300,     32'h0,    32'hFFFF_FFFF, "unlisted span address 300");
            expect_reg(target, 12'h600,     32'h0,    32'hFFFF_FFFF, "unlisted span address 600");

            // SRAM initialization
            expect_reg(target, TAP0 + 12'd0,   32'h0, 32'hFFFF_FFFF, "TAP0 word 0 after init");
            expect_reg(target, TAP0 + 12'd223, 32'h0, 32'hFFFF_FFFF, "TAP0 word 223 after init");
            expect_reg(target, TAP1 + 12'd95,  32'h0, 32'hFFFF_FFFF, "TAP1 word 95 after init");
            expect_reg(target, EQ + 12'd8,     CURSOR_GAIN, 32'hFFFF_FFFF, "FFE cursor after init");
            expect_reg(target, EQ + 12'd7,     32'h0, 32'hFFFF_FFFF, "FFE word 7 after init");
            expect_reg(target, EQ + 12'd300,   32'h0, 32'hFFFF_FFFF, "precoder word 300 after init");

            // Writable fields
            write_reg(target, ADAPT, 32'h3);
            expect_reg(target, ADAPT, 32'h3, 32'hF, "ADAPT read back");
            write_reg(target, ADAPT, 32'h8);
            write_reg(target, MU, 32'h0A96);
            expect_reg(target, MU, 32'h0A96, 32'h0FFF, "MU read back");
            write_reg(target, MU, 32'h0CA8);
            write_reg(target, LOOP, 32'h0753);
            expect_reg(target, LOOP, 32'h0753, 32'h0FFF, "LOOP read back");
            write_reg(target, LOOP, 32'h0064);
            write_reg(target, SPAN_MASK, 32'h3);
            expect_reg(target, SPAN_MASK, 32'h3, 32'h3, "span IRQ_MASK read back");
            write_reg(target, SPAN_MASK, 32'h0);
            write_reg(target, MODE, 32'h3);
            wait_symbols(2.0);
            expect_reg(target, MODE, 32'h0, 32'h3, "MODE after a write of 3");
            write_reg(target, SPAN_ID, 32'h5);
            expect_reg(target, SPAN_ID, 32'h1, 32'hFFFF_FFFF, "SPAN_ID after a write");
            write_reg(target, ECHO_COUNT, 32'h55);
            expect_reg(target, ECHO_COUNT, 32'h0, 32'hFFFF_FFFF, "ECHO_COUNT after a write");
            write_reg(target, 12'h010, 32'hFFFF_FFFF);
            expect_reg(target, 12'h010, 32'h0, 32'hFFFF_FFFF, "unlisted span address after a write");

            // Tap windows store 24 bits and read them sign-extended
            write_reg(target, TAP0 + 12'd100, 32'hAB80_0001);
            expect_reg(target, TAP0 + 12'd100, 32'hFF80_0001, 32'hFFFF_FFFF, "TAP0 sign extension");
            write_reg(target, TAP1 + 12'd250, 32'h0012_3456);
            expect_reg(target, TAP1 + 12'd250, 32'h0012_3456, 32'hFFFF_FFFF, "TAP1 read back");
            write_reg(target, EQ + 12'd511, 32'h7F9F_FFFF);
            expect_reg(target, EQ + 12'd511, 32'hFF9F_FFFF, 32'hFFFF_FFFF, "EQ sign extension");
            write_reg(target, EQ + 12'd200, 32'h0000_0001);
            expect_reg(target, EQ + 12'd200, 32'h0000_0001, 32'hFFFF_FFFF, "EQ read back");
        end

        // Spans down again with the AFE ports and the ring live
        enable_spans(2'b00);
        for (int i = 0; i < 6; i++) begin
            wait_symbols(40.0);
            expect_reg(CHIP, CHIP_ID, CHIP_ID_VALUE, 32'hFFFF_FFFF, "CHIP_ID while spans are down");
        end
        read_reg(SPAN_B, STATUS, data, 1'b1);
        write_reg(CHIP, BUS_ERROR, 32'hF);
        check(u_dac_a.word_count > 100 && u_dac_b.word_count > 100, "DAC ports send no words");
    endtask

    // ========================================================================
    // Test: one_span
    // ========================================================================

    task automatic test_one_span();
        bit          ok;
        longint      count [2][2];
        longint      stamp [2][2];
        longint      items;
        real         cycles;
        logic [31:0] data;

        // Span A goes to data mode during the silent far-end period, since
        // nothing here depends on a trained receiver.
        load_case("data", ok);
        if (!ok) return;
        u_dac_b.watch_zero(0);
        release_reset(1'b1);
        enable_spans(2'b01);
        start_training(0, 1'b0);
        wait_symbols(20.0);
        set_mode(SPAN_A, MODE_DATA);

        // Span A sends fill, since span B's store is masked
        u_payload_b.expect_fill(now_ps() + longint'(4.0 * symbol_ns * 1000.0));
        wait_symbols(20.0);
        read_count(SPAN_A, ECHO_COUNT, count[0][0], stamp[0][0]);
        read_count(SPAN_A, DECISIONS, count[0][1], stamp[0][1]);
        wait_symbols(ONE_SPAN_SYMBOLS);
        read_count(SPAN_A, ECHO_COUNT, count[1][0], stamp[1][0]);
        read_count(SPAN_A, DECISIONS, count[1][1], stamp[1][1]);

        items  = count[1][0] - count[0][0];
        cycles = real'(stamp[1][0] - stamp[0][0]) / (core_period_ns * 1000.0) / real'(items);
        check(cycles > 112.0 - rate_margin(112.0, items) && cycles < 112.0 + rate_margin(112.0, items),
              $sformatf("span A alone makes an echo-cancelled sample every %0.3f cycles", cycles));
        items  = count[1][1] - count[0][1];
        cycles = real'(stamp[1][1] - stamp[0][1]) / (core_period_ns * 1000.0) / real'(items);
        check(cycles > 224.0 - rate_margin(224.0, items) && cycles < 224.0 + rate_margin(224.0, items),
              $sformatf("span A alone decides every %0.3f cycles", cycles));

        // Span A's store has no reader, so it is held empty and counts no slip
        expect_reg(SPAN_A, MODE,       32'h2, 32'h3,   "span A MODE");
        expect_reg(SPAN_A, SLIP_COUNT, 32'h0, 32'hFFFF, "span A SLIP_COUNT with span B down");
        expect_reg(SPAN_A, STORE_FILL, 32'h0, 32'h1F,  "span A STORE_FILL with span B down");
        expect_reg(SPAN_A, STATUS,     32'h0000_0002, 32'h0000_0083, "span A STATUS store not running");
        expect_reg(SPAN_A, SPAN_IRQ,   32'h0, 32'h3,   "span A IRQ_STATUS");
        read_reg(SPAN_B, MODE, data, 1'b1);
        write_reg(CHIP, BUS_ERROR, 32'hF);
        expect_reg(CHIP, IRQ_STATUS, 32'h0, 32'h7, "chip IRQ_STATUS");
        check(u_payload_b.fill_symbols >= int'(ONE_SPAN_SYMBOLS),
              $sformatf("span A sent %0d fill symbols", u_payload_b.fill_symbols));
        check(u_dac_a.data_checked >= int'(ONE_SPAN_SYMBOLS), "span A sent too few data symbols");
    endtask

    // ========================================================================
    // Test: reset_chip
    // ========================================================================

    task automatic test_reset_chip();
        bit          ok;
        logic [31:0] data;

        bring_up("workload", 1'b0, ok);
        if (!ok) return;
        write_reg(SPAN_A, ADAPT, 32'h5);
        write_reg(CHIP, IRQ_MASK, 32'h1);
        write_reg(SPAN_A, TAP0 + 12'd100, 32'h0012_3456);

        // Precoder and spare words of u_eq, which the clear reaches through
        // port B only. The precoder is not used in training.
        write_reg(SPAN_A, EQ + 12'd256, 32'h0034_5678);
        write_reg(SPAN_A, EQ + 12'd511, 32'h00AB_CDEF);
        write_reg(SPAN_B, EQ + 12'd300, 32'h0076_5432);
        wait_symbols(93.0);

        // rst_n alone in traffic, released between ring edges
        #(0.37 * symbol_ns);
        rst_n = 1'b0;
        #(3.0 * RING_PERIOD_NS + 13.0);
        release_reset(1'b1);

        expect_reg(CHIP, SPAN_ENABLE, 32'h0, 32'hFFFF_FFFF, "SPAN_ENABLE after rst_n");
        expect_reg(CHIP, IRQ_MASK,    32'h0, 32'hFFFF_FFFF, "IRQ_MASK after rst_n");
        expect_reg(CHIP, BUS_ERROR,   32'h0, 32'hFFFF_FFFF, "BUS_ERROR after rst_n");

        // Spans come up idle, with registers and SRAMs initialized
        u_dac_a.watch_zero(now_ps());
        u_dac_b.watch_zero(now_ps());
        enable_spans(2'b11);
        expect_reg(SPAN_A, SPAN_ID, 32'h1, 32'hFFFF_FFFF, "span A SPAN_ID after rst_n");
        expect_reg(SPAN_A, MODE,    32'h0, 32'hFFFF_FFFF, "span A MODE after rst_n");
        expect_reg(SPAN_A, ADAPT,   32'h8, 32'hFFFF_FFFF, "span A ADAPT after rst_n");
        expect_reg(SPAN_A, TAP0 + 12'd100, 32'h0, 32'hFFFF_FFFF, "span A TAP0 word 100 after rst_n");
        expect_reg(SPAN_A, EQ + 12'd8, CURSOR_GAIN, 32'hFFFF_FFFF, "span A FFE cursor after rst_n");
        expect_reg(SPAN_A, EQ + 12'd256, 32'h0, 32'hFFFF_FFFF, "span A precoder word 256 after rst_n");
        expect_reg(SPAN_A, EQ + 12'd511, 32'h0, 32'hFFFF_FFFF, "span A EQ word 511 after rst_n");
        expect_reg(SPAN_B, EQ + 12'd300, 32'h0, 32'hFFFF_FFFF, "span B precoder word 300 after rst_n");
        expect_reg(SPAN_B, MODE,    32'h0, 32'hFFFF_FFFF, "span B MODE after rst_n");
        expect_reg(SPAN_B, ECHO_COUNT, 32'h0, 32'hFFFF_FFFF, "span B ECHO_COUNT after rst_n");

        // Training again from the cleared state on a constant line with no
        // echo. Span B's level is below 512, where MU_ECHO 15 keeps its echo
        // taps at 0. Span A takes its level only for the last symbols before
        // data mode, which fill the FFE line, because its echo taps drift.
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        u_adc_b.dc_offset = PROBE_LEVEL[1];
        for (int span = 0; span < 2; span++) begin
            write_reg(span_target(span), MU, PROBE_MU[span]);
            write_reg(span_target(span), LOOP, PROBE_LOOP);
            write_reg(span_target(span), ADAPT, PROBE_ADAPT[span]);
        end
        u_dac_a.release_zero();
        u_dac_b.release_zero();
        set_mode(SPAN_A, MODE_TRAINING);
        set_mode(SPAN_B, MODE_TRAINING);
        wait_symbols(120.0 - PROBE_FILL_SYMBOLS);
        u_adc_a.dc_offset = PROBE_LEVEL[0];
        wait_symbols(PROBE_FILL_SYMBOLS);
        check(u_dac_a.training_checked > 50 && u_dac_b.training_checked > 50,
              "training sequence after rst_n not seen on both DACs");
        read_reg(SPAN_A, ECHO_COUNT, data);
        check(data > 32'd150 && data < 32'd300, $sformatf("span A ECHO_COUNT %0d after rst_n", data));

        // Data mode on the constant line, where the FFE taps must settle at
        // a zero update
        set_mode(SPAN_A, MODE_DATA);
        set_mode(SPAN_B, MODE_DATA);
        wait_symbols(PROBE_SYMBOLS);
        for (int span = 0; span < 2; span++) begin
            check_ffe_settled(span);
        end
        check_scan_reset();
        check_scan_init();
        check_scan_clock_stop();
    endtask

    // ========================================================================
    // DAC outputs after rst_n in scan mode
    // ========================================================================

    // In scan mode every domain takes rst_n from the pad and the DAC clock is
    // clk_core, so rst_n clears the serializers at once. The pulse falls and
    // rises while clk_core is high, during a word load, so the word register
    // and the frame flag hold a data word when it comes. The spans are
    // disabled by the same reset, so every DAC nibble after it is 0. The
    // frame flag is 0 until the first load, which dac_load allows from the
    // second clk_core edge after the release.
    task automatic check_scan_reset();
        int bad;
        u_dac_a.suspend();
        u_dac_b.suspend();
        scan_mode = 1'b1;
        @(posedge dac_a_frame);
        @(posedge clk_core);
        #(core_period_ns / 8.0);
        rst_n = 1'b0;
        #(core_period_ns / 8.0);
        rst_n = 1'b1;
        bad = 0;
        for (int cycle = 0; cycle < SCAN_CHECK_CYCLES; cycle++) begin
            @(negedge clk_core);
            #(core_period_ns / 4.0);
            if (dac_a_data !== 4'h0 || dac_b_data !== 4'h0
                || (cycle < 2 && (dac_a_frame !== 1'b0 || dac_b_frame !== 1'b0))) begin
                bad++;
            end
        end
        scan_mode = 1'b0;
        check(bad == 0, $sformatf("DAC pins not 0 in %0d of %0d cycles after rst_n in scan mode",
                                  bad, SCAN_CHECK_CYCLES));
    endtask

    // ========================================================================
    // Span access during the SRAM clear, scan mode
    // ========================================================================

    // Tester edges are counted from the last rst_n in scan mode: edge 0 is
    // the one before the release, and the timer cycle that edge k starts is
    // (k - 1) mod 224.
    longint scan_release_ps;

    function automatic int tester_edge(longint at_ps);
        longint period_ps;
        period_ps = longint'(TESTER_PERIOD_NS * 1000.0);
        return int'((at_ps - scan_release_ps + longint'(TESTER_INPUT_NS * 1000.0) + period_ps / 2)
                    / period_ps);
    endfunction

    function automatic int timer_cycle(int edge_index);
        return (edge_index - 1) % 224;
    endfunction

    function automatic int next_edge_at(int from_edge, int cycle);
        int edge_index;
        edge_index = from_edge;
        while (timer_cycle(edge_index) != cycle) edge_index++;
        return edge_index;
    endfunction

    task automatic wait_tester_edge(int edge_index);
        longint due_ps;
        due_ps = scan_release_ps - longint'(TESTER_INPUT_NS * 1000.0)
               + longint'(edge_index) * longint'(TESTER_PERIOD_NS * 1000.0) + 1000;
        if (due_ps > now_ps()) begin
            #(real'(due_ps - now_ps()) / 1000.0);
        end
    endtask

    // In scan mode the three clock pads take one tester clock, so the ring
    // runs as fast as clk_core and the first span access after the
    // SPAN_ENABLE write reaches the span during its SRAM clear. The span
    // must answer it after the clear, so a write of the FFE cursor, the
    // clear's last word, reads back as written. Each span gets its own
    // rst_n, since only one access fits into a clear. A reset must not cut
    // a clear short, because the SRAMs allow no access next to a BIST_EN
    // change, so the clear of the scan reset before this one (at most 520
    // cycles) is waited out first.
    task automatic check_scan_init();
        logic [1:0] target;
        longint     release_ps;
        real        cycles;
        repeat (520) @(posedge clk_core);
        scan_mode    = 1'b1;
        rst_n        = 1'b0;
        tester_clock = 1'b1;
        for (int span = 0; span < 2; span++) begin
            target = span_target(span);
            rst_n  = 1'b0;
            repeat (4) @(posedge clk_ring);
            #(TESTER_INPUT_NS);
            rst_n      = 1'b1;
            release_ps = now_ps();
            scan_release_ps = release_ps;
            enable_spans(2'b11);
            write_reg(target, EQ + 12'd8, SCAN_CURSOR);
            cycles = real'(u_ring.request_end_ps - release_ps) / (TESTER_PERIOD_NS * 1000.0);
            note($sformatf("%s cursor write ended %0.1f tester cycles after rst_n in scan mode",
                           span_name(target), cycles));
            check(cycles < real'(SCAN_ACCESS_CYCLES),
                  $sformatf("%s cursor write ended %0.1f tester cycles after rst_n, after the clear",
                            span_name(target), cycles));
            expect_reg(target, EQ + 12'd8, SCAN_CURSOR, 32'hFFFF_FFFF,
                       $sformatf("%s FFE cursor written during the clear", span_name(target)));
        end
    endtask

    // A disabled span that reports idle has its clock stopped, so its
    // symbol count stops with it and resumes where it stood, and only the
    // next tx_sync restarts it on the timer's grid. With the ring at the
    // tester clock a MODE write reaches span A before that restart, and the
    // span must take it at its own wrap.
    task automatic check_scan_clock_stop();
        int          post;
        int          disable_last;
        int          enable_last;
        int          missed;
        int          resume;
        int          mode_taken;
        int          status_sampled;
        int          own_wrap;
        int          restart;
        logic [31:0] data;

        expect_reg(SPAN_A, STATUS, 32'h0000_0004, 32'h0000_01FF,
                   "span A STATUS before its clock stops");

        // Disable and enable span A, STOP_EDGES apart. The last request bit
        // follows the post by 48 edges and the span's first edge after the
        // enable comes 9 edges after that bit.
        post = tester_edge(now_ps()) + 1;
        while (timer_cycle(post + STOP_EDGES + 48 + 9) != STOP_RESUME_CYCLE) post++;
        wait_tester_edge(post);
        write_reg(CHIP, SPAN_ENABLE, 32'h2);
        disable_last = tester_edge(u_ring.request_end_ps) - 1;
        wait_tester_edge(post + STOP_EDGES);
        write_reg(CHIP, SPAN_ENABLE, 32'h3);
        enable_last = tester_edge(u_ring.request_end_ps) - 1;

        // MODE write and STATUS read before tx_sync realigns the span
        set_mode(SPAN_A, MODE_TRAINING);
        mode_taken = tester_edge(u_ring.request_end_ps) + 7;
        read_reg(SPAN_A, STATUS, data);
        status_sampled = tester_edge(u_ring.request_end_ps) + 6;

        // A chip register write takes effect seven cycles after its last
        // request bit and the gate follows one cycle later, so the span
        // misses the edges from two cycles after the disable to one cycle
        // after the enable. A span register is sampled seven cycles and
        // acknowledged eight cycles after the last request bit.
        missed   = enable_last - disable_last;
        resume   = enable_last + 9;
        own_wrap = next_edge_at(resume, (2 + missed) % 224);
        restart  = next_edge_at(resume, 2);
        note($sformatf("span A missed %0d edges; after the enable MODE %0d, own wrap %0d",
                       missed, mode_taken - enable_last, own_wrap - enable_last));
        note($sformatf("span A STATUS sampled %0d and tx_sync restart %0d cycles after the enable",
                       status_sampled - enable_last, restart - enable_last));
        check(own_wrap > mode_taken + STOP_MARGIN && status_sampled >= own_wrap + STOP_MARGIN
              && restart > status_sampled + STOP_MARGIN,
              "span A clock stop: the accesses do not fall between its own wrap and the restart");
        check(data[2:0] == 3'(MODE_TRAINING),
              $sformatf("span A STATUS %08h after its own symbol wrap, not in training", data));
    endtask

    // ========================================================================
    // FFE on a constant line
    // ========================================================================

    // A constant r gives every FFE line sample the same value, so all 32
    // taps take the same step and differ from their reset values by one
    // common offset. Training does not adapt, since the slicer input lies
    // below the plausible range. In data mode the taps move until the
    // slicer error rounds to g = 0, or to within one step of the slicer
    // input around that point. Span A's level gives asr(r, 4) = -113, whose
    // radix-4 digits include -2 in bits 7 to 5, and span B's level has bit 5
    // set. The echo taps of span A drift by 4 per sweep at its level, which
    // leaves a few counts on r, so the taps are compared within a margin.
    // Slicer error of data mode for a common tap offset
    function automatic int probe_error(int offset, int level);
        longint acc;
        longint q;
        acc = longint'(level) * longint'(8192 + 32 * (offset >>> 8));
        q   = (acc + 1024) >>> 11;
        if (q > 524287) q = 524287;
        if (q < -524288) q = -524288;
        return int'(q[11:0]) - 2048;
    endfunction

    function automatic bit near(int first, int second, int limit);
        return first - second <= limit && second - first <= limit;
    endfunction

    task automatic check_ffe_settled(int span);
        logic [1:0] target;
        int         words [3];
        int         offset;
        int         error;
        target = span_target(span);
        read_tap(target, EQ + 12'd0, words[0]);
        read_tap(target, EQ + 12'd8, words[1]);
        read_tap(target, EQ + 12'd31, words[2]);
        offset = words[0];
        error  = probe_error(offset, PROBE_LEVEL[span]);
        note($sformatf("%s FFE taps 0, 8, 31 at level %0d: %0d %0d %0d, slicer error %0d",
                       span_name(target), PROBE_LEVEL[span], words[0], words[1], words[2], error));
        check(near(words[1] - int'(CURSOR_GAIN), offset, PROBE_SPREAD)
              && near(words[2], offset, PROBE_SPREAD),
              $sformatf("%s FFE taps moved apart on a constant line", span_name(target)));
        check(offset != 0 && near(error, 0, PROBE_ERROR_LIMIT),
              $sformatf("%s FFE offset %0d leaves a slicer error of %0d on a constant line",
                        span_name(target), offset, error));
    endtask

    // ========================================================================
    // Test: reset_span
    // ========================================================================

    task automatic test_reset_span();
        bit          ok;
        real         latency_before;
        longint      reset_ps;
        logic [31:0] data;

        bring_up("data", 1'b1, ok);
        if (!ok) return;
        wait_far_data();
        enter_data();
        u_payload_a.search(1'b0);
        u_payload_b.search(1'b0);
        wait_lock(0, 200.0);
        wait_lock(1, 200.0);
        check_payloads(150.0);
        latency_before = u_payload_a.latency_first;

        // Span B soft reset in data mode. Its DAC stops carrying payload as
        // soon as the write lands, before the response returns.
        u_dac_b.allow_cut();
        u_payload_a.stop();
        write_reg(CHIP, SPAN_RESET, 32'h2);
        reset_ps = now_ps();
        u_dac_b.watch_zero(reset_ps + longint'(2.0 * symbol_ns * 1000.0));
        u_payload_b.expect_fill(reset_ps + longint'(3.0 * symbol_ns * 1000.0));
        read_reg(SPAN_B, MODE, data, 1'b1);
        check(data == 32'h0, "span B in reset returns data");
        expect_reg(CHIP, BUS_ERROR, 32'h1, 32'hF, "BUS_ERROR after a read of a span in reset");
        write_reg(CHIP, BUS_ERROR, 32'hF);
        wait_symbols(12.0);

        // Span A's store has lost its reader: held empty, no slip
        expect_reg(SPAN_A, STORE_FILL, 32'h0, 32'h1F, "span A STORE_FILL while span B is in reset");
        wait_symbols(20.0);
        expect_reg(SPAN_A, SLIP_COUNT, 32'h0, 32'hFFFF, "span A SLIP_COUNT while span B is in reset");

        // Release, with the next access at once
        write_reg(CHIP, SPAN_RESET, 32'h0);
        expect_reg(SPAN_B, MODE,   32'h0, 32'hFFFF_FFFF, "span B MODE right after soft reset");
        expect_reg(SPAN_B, ADAPT,  32'h8, 32'hFFFF_FFFF, "span B ADAPT after soft reset");
        expect_reg(SPAN_B, EQ + 12'd8, CURSOR_GAIN, 32'hFFFF_FFFF, "span B FFE cursor after soft reset");
        expect_reg(SPAN_B, TAP0 + 12'd5, 32'h0, 32'hFFFF_FFFF, "span B TAP0 word 5 after soft reset");
        check(u_payload_b.fill_symbols > 20, "span A did not send fill during span B's reset");

        // Span B straight to data mode: its encoder reads span A's store,
        // which fills to 8 before it is read.
        u_dac_b.release_zero();
        u_payload_b.stop();
        set_mode(SPAN_B, MODE_DATA);
        u_payload_a.search(1'b0);
        wait_lock(0, 200.0);
        wait_symbols(150.0);
        check(u_payload_a.good > 150, "payload a not resumed after span B's soft reset");
        note($sformatf("latency A to B %0.2f symbols before and %0.2f after span B's soft reset",
                       latency_before, u_payload_a.latency_first));
        check(u_payload_a.latency_first <= LATENCY_MOST
              && u_payload_a.latency_first - latency_before < 1.5
              && latency_before - u_payload_a.latency_first < 1.5,
              "latency after a span soft reset differs from before");
        expect_reg(SPAN_A, SLIP_COUNT, 32'h0, 32'hFFFF, "span A SLIP_COUNT after span B's soft reset");
    endtask

    // ========================================================================
    // Test: reset_adc
    // ========================================================================

    task automatic test_reset_adc();
        bit          ok;
        real         latency_before;
        longint      set_ps;
        longint      release_target_ps;
        logic [31:0] data;
        logic [31:0] rc_before;

        bring_up("data", 1'b1, ok);
        if (!ok) return;
        wait_far_data();
        enter_data();
        u_payload_a.search(1'b0);
        u_payload_b.search(1'b0);
        wait_lock(0, 200.0);
        wait_lock(1, 200.0);
        check_payloads(150.0);
        latency_before = u_payload_a.latency_first;
        read_reg(SPAN_A, RC_FREQ, rc_before);

        // ADC receiver A held in reset for 24 slots in data mode. Span A's
        // received payload may break for a short time, with the same
        // alignment afterwards, so the latency cannot move.
        u_payload_a.tolerate(now_ps() + longint'(120.0 * symbol_ns * 1000.0));
        write_reg(CHIP, ADC_RESET, 32'h1);
        set_ps = u_ring.request_end_ps;
        release_target_ps = set_ps + longint'(12.0 * symbol_ns * 1000.0);
        read_reg(SPAN_A, STATUS, data);
        check(data[8] == 1'b0, "span A rate converter fresh during an ADC receiver reset");
        if (real'(release_target_ps - now_ps()) / 1000.0 > 49.0 * RING_PERIOD_NS) begin
            #((real'(release_target_ps - now_ps()) / 1000.0) - 49.0 * RING_PERIOD_NS);
        end
        write_reg(CHIP, ADC_RESET, 32'h0);
        note($sformatf("ADC receiver A held in reset for %0.1f slots",
                       real'(u_ring.request_end_ps - set_ps) / (core_period_ns * 112000.0)));
        wait_symbols(20.0);
        expect_reg(SPAN_A, STATUS, 32'h0000_0182, 32'h0000_01F7, "span A STATUS after ADC receiver reset");
        wait_symbols(300.0);

        check(u_payload_a.good - u_payload_a.tolerated > 300, "payload a not checked after the ADC reset");
        note($sformatf("payload a: %0d triplets held over the ADC reset, latency %0.2f to %0.2f",
                       u_payload_a.tolerated, u_payload_a.latency_min, u_payload_a.latency_max));
        check(u_payload_a.latency_max - u_payload_a.latency_min < 1.5,
              "latency moved across the ADC receiver reset");
        read_reg(SPAN_A, RC_FREQ, data);
        check(rc_near_nominal(data), $sformatf("span A RC_FREQ %0d after the ADC reset", data));
        expect_reg(SPAN_A, SLIP_COUNT, 32'h0, 32'hFFFF, "span A SLIP_COUNT after the ADC reset");
        expect_reg(SPAN_B, SLIP_COUNT, 32'h0, 32'hFFFF, "span B SLIP_COUNT after the ADC reset");
    endtask

    // ========================================================================
    // Test: offset
    // ========================================================================

    task automatic test_offset();
        bit          ok;
        longint      count [2];
        longint      stamp [2];
        real         cycles;
        real         expected;
        real         waited;
        logic [31:0] slips [2];
        logic [31:0] data;

        bring_up("offset", 1'b1, ok);
        if (!ok) return;
        wait_far_data();
        check_echo_peak();
        enter_data();
        u_payload_a.search(1'b1);
        u_payload_b.search(1'b1);
        wait_lock(0, 200.0);
        wait_lock(1, 200.0);

        // Slip interrupts through both masks to ring_irq
        write_reg(SPAN_A, SPAN_MASK, 32'h1);
        write_reg(SPAN_B, SPAN_MASK, 32'h1);
        irq_allowed = 1'b1;
        write_reg(CHIP, IRQ_MASK, 32'h3);
        read_count(SPAN_A, DECISIONS, count[0], stamp[0]);

        // Far end A is fast and overflows span A's store, far end B is slow
        // and drains span B's store. Each slip must leave the payload intact
        // apart from the slip itself.
        waited = 0.0;
        while ((u_payload_a.overflow_slips == 0 || u_payload_b.underflow_slips == 0
                || u_payload_a.good_since_slip < 150 || u_payload_b.good_since_slip < 150)
               && waited < 10500.0) begin
            wait_symbols(50.0);
            waited += 50.0;
            if (ring_irq === 1'b1) begin
                read_reg(CHIP, IRQ_STATUS, data);
                if (data[0]) write_reg(SPAN_A, SPAN_IRQ, 32'h1);
                if (data[1]) write_reg(SPAN_B, SPAN_IRQ, 32'h1);
                repeat (4) @(posedge clk_ring);
                check(ring_irq === 1'b0, "ring_irq high after the slip interrupts were cleared");
            end
        end
        read_count(SPAN_A, DECISIONS, count[1], stamp[1]);
        write_reg(CHIP, IRQ_MASK, 32'h0);
        irq_quiet_from_ps = now_ps() + 1000000;
        irq_allowed = 1'b0;

        read_reg(SPAN_A, SLIP_COUNT, slips[0]);
        read_reg(SPAN_B, SLIP_COUNT, slips[1]);
        note($sformatf("slips: span A %0d counted, %0d seen; span B %0d counted, %0d seen",
                       slips[0], u_payload_a.overflow_slips + u_payload_a.underflow_slips,
                       slips[1], u_payload_b.overflow_slips + u_payload_b.underflow_slips));
        check(u_payload_a.overflow_slips >= 1, "no overflow slip toward span B with far end A fast");
        check(u_payload_b.underflow_slips >= 1, "no underflow slip toward span A with far end B slow");
        check(u_payload_a.underflow_slips == 0 && u_payload_b.overflow_slips == 0,
              "slip of the wrong kind");
        check(slips[0][15:0] == 16'(u_payload_a.overflow_slips + u_payload_a.underflow_slips),
              "span A SLIP_COUNT differs from the slips seen");
        check(slips[1][15:0] == 16'(u_payload_b.overflow_slips + u_payload_b.underflow_slips),
              "span B SLIP_COUNT differs from the slips seen");
        check(u_payload_a.good_since_slip >= 150 && u_payload_b.good_since_slip >= 150,
              "payload not resumed after the last slip");
        write_reg(SPAN_A, SLIP_COUNT, 32'h0);
        expect_reg(SPAN_A, SLIP_COUNT, 32'h0, 32'hFFFF, "SLIP_COUNT after a write");

        // No far-end symbol lost at +1000 ppm
        cycles   = real'(stamp[1] - stamp[0]) / (core_period_ns * 1000.0) / real'(count[1] - count[0]);
        expected = 224.0 / (1.0 + case_ppm[0] * 1.0e-6);
        note($sformatf("span A decides every %0.3f cycles, far end sends every %0.3f", cycles, expected));
        check(cycles > expected - 0.05 && cycles < expected + 0.05,
              "span A lost or gained decisions with far end A fast");
        read_reg(SPAN_A, RC_FREQ, data);
        check(rc_near_nominal(data), $sformatf("span A RC_FREQ %0d", data));
    endtask

    // ========================================================================
    // Test: taps
    // ========================================================================

    // Echo taps adapt by at most 64 per sweep at MU_ECHO 15, so a host value
    // must read back within that drift.
    task automatic tap_write_read(logic [1:0] target, logic [11:0] address, int value, int drift);
        int     back;
        longint written_ps;
        real    sweeps;
        write_reg(target, address, 32'(value));
        written_ps = u_ring.request_end_ps;
        read_tap(target, address, back);
        sweeps = real'(u_ring.response_start_ps - written_ps) / (symbol_ns * 1000.0) + 2.0;
        check(back - value <= int'(sweeps) * drift && value - back <= int'(sweeps) * drift,
              $sformatf("%s word %03h reads %0d after a write of %0d", span_name(target), address,
                        back, value));
    endtask

    // For u_eq the LMS step is not bounded in the specification, so the read
    // must be far closer to the host's value than to the old one.
    function automatic int distance(int first, int second);
        return (first > second) ? first - second : second - first;
    endfunction

    task automatic eq_write_read(logic [1:0] target, logic [11:0] address, int value);
        int old_value;
        int back;
        read_tap(target, address, old_value);
        write_reg(target, address, 32'(value));
        read_tap(target, address, back);
        check(distance(back, value) * 16 < distance(value, old_value) || distance(back, value) < 64,
              $sformatf("%s word %03h reads %0d after a write of %0d over %0d", span_name(target),
                        address, back, value, old_value));
        write_reg(target, address, 32'(old_value));
    endtask

    task automatic test_taps();
        bit ok;
        int words [8];
        int value;
        int first;
        int previous;
        longint previous_ps;

        bring_up("workload", 1'b0, ok);
        if (!ok) return;
        wait_symbols(20.0);
        write_reg(SPAN_A, MU, 32'h0FFF);
        write_reg(SPAN_B, MU, 32'h0FFF);
        wait_symbols(4.0);

        // Echo taps in use: first and last of each lane and phase
        words = '{0, 47, 95, 128, 175, 223, 60, 200};
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < 8; i++) begin
                value = (round * 8 + i + 1) * 24_571 * ((i % 2 == 0) ? 1 : -1);
                tap_write_read(SPAN_A, TAP0 + 12'(words[i]), value, 64);
                tap_write_read(SPAN_B, TAP1 + 12'(words[i]), -value, 64);
                #(real'((i * 37 + round * 11) % 80));
            end
        end

        // Unused tap words are not touched by the datapath
        tap_write_read(SPAN_A, TAP0 + 12'd96,  32'h0055_AA55, 0);
        tap_write_read(SPAN_A, TAP0 + 12'd255, -7_000_000, 0);
        tap_write_read(SPAN_B, TAP1 + 12'd127, 8_000_000, 0);

        // Repeated reads of an adapting tap never jump
        read_tap(SPAN_A, TAP0 + 12'd130, previous);
        previous_ps = u_ring.response_start_ps;
        for (int i = 0; i < 6; i++) begin
            read_tap(SPAN_A, TAP0 + 12'd130, value);
            check(value - previous <= 64 * 8 && previous - value <= 64 * 8,
                  $sformatf("tap word 130 moved from %0d to %0d between reads", previous, value));
            previous = value;
        end

        // Equalizer words: FFE and DFE adapt in training, the precoder and
        // the spare words do not.
        eq_write_read(SPAN_A, EQ + 12'd0,   3_000_000);
        eq_write_read(SPAN_A, EQ + 12'd31,  -3_000_000);
        eq_write_read(SPAN_B, EQ + 12'd64,  2_500_000);
        eq_write_read(SPAN_B, EQ + 12'd159, -2_500_000);
        tap_write_read(SPAN_A, EQ + 12'd256, 1_234_567, 0);
        tap_write_read(SPAN_A, EQ + 12'd351, -1_234_567, 0);
        tap_write_read(SPAN_B, EQ + 12'd400, 4_194_303, 0);
        write_reg(SPAN_A, EQ + 12'd256, 32'h0);
        write_reg(SPAN_A, EQ + 12'd351, 32'h0);
        expect_reg(SPAN_A, EQ + 12'd256, 32'h0, 32'hFFFF_FFFF, "precoder word 256 restored");

        // Training goes on
        first = u_dac_a.training_checked;
        wait_symbols(20.0);
        check(u_dac_a.training_checked > first + 15, "span A stopped training during tap access");
        expect_reg(SPAN_A, MODE, 32'h1, 32'h3, "span A MODE after tap access");
    endtask

    // ========================================================================
    // Test: bist
    // ========================================================================

    task automatic wait_status(logic [1:0] target, int bit_index, bit level, real symbols, string what);
        logic [31:0] data;
        real         waited;
        waited = 0.0;
        forever begin
            read_reg(target, STATUS, data);
            if (data[bit_index] == level) return;
            if (waited >= symbols) begin
                fail($sformatf("%s: STATUS %08h after %0.0f symbols", what, data, waited));
                return;
            end
            wait_symbols(2.0);
            waited += 2.0 + 0.0;
        end
    endtask

    task automatic test_bist();
        bit          ok;
        logic [31:0] data;
        longint      start_ps;
        real         run_ns;

        load_case("workload", ok);
        if (!ok) return;
        release_reset(1'b1);
        enable_spans(2'b11);
        write_reg(SPAN_A, TAP0 + 12'd100, 32'h0012_3456);

        // BIST of all ten SRAMs from idle
        write_reg(CHIP, BIST_MODE, 32'h3);
        expect_reg(CHIP, BIST_MODE, 32'h3, 32'h3, "BIST_MODE read back");
        wait_status(SPAN_A, 3, 1'b1, 10.0, "span A BIST mode not accepted in idle");
        wait_status(SPAN_B, 3, 1'b1, 10.0, "span B BIST mode not accepted in idle");
        expect_reg(SPAN_A, TAP0 + 12'd100, 32'h0, 32'hFFFF_FFFF, "tap window in BIST mode");
        write_reg(SPAN_A, MODE, 32'h1);
        wait_symbols(3.0);
        expect_reg(SPAN_A, MODE, 32'h0, 32'h3, "MODE written in BIST mode");
        write_reg(SPAN_A, SPAN_MASK, 32'h2);
        write_reg(SPAN_B, SPAN_MASK, 32'h2);
        irq_allowed = 1'b1;
        write_reg(CHIP, IRQ_MASK, 32'h1);
        irq_rise_ps = 0;
        write_reg(SPAN_A, BIST_CTRL, 32'h1);
        start_ps = u_ring.request_end_ps;
        write_reg(SPAN_B, BIST_CTRL, 32'h1);
        wait_status(SPAN_A, 5, 1'b1, 160.0, "span A BIST not done");
        wait_status(SPAN_B, 5, 1'b1, 160.0, "span B BIST not done");

        // A run takes 10,246 cycles from bist_start to bist_done. The start
        // follows the last request bit by about two ring cycles, and
        // ring_irq follows bist_done by four core cycles and three ring edges.
        run_ns = real'(irq_rise_ps - start_ps) / 1000.0;
        note($sformatf("span A BIST done interrupt %0.1f ns after the start request", run_ns));
        check(irq_rise_ps > start_ps && run_ns > 10246.0 * core_period_ns
              && run_ns < 10246.0 * core_period_ns + 12.0 * RING_PERIOD_NS,
              $sformatf("span A BIST run took %0.1f ns, not 10,246 cycles", run_ns));
        for (int span = 0; span < 2; span++) begin
            logic [1:0] target;
            target = (span == 0) ? SPAN_A : SPAN_B;
            expect_reg(target, STATUS, 32'h0000_0028, 32'h0000_0078, "STATUS after BIST");
            expect_reg(target, BIST_RESULT, 32'h0, 32'h1F, "BIST_RESULT");
            expect_reg(target, SPAN_IRQ, 32'h2, 32'h2, "span IRQ_STATUS BIST done");
        end
        expect_reg(CHIP, IRQ_STATUS, 32'h3, 32'h3, "chip IRQ_STATUS with both BIST done");
        write_reg(SPAN_A, SPAN_IRQ, 32'h2);
        write_reg(SPAN_B, SPAN_IRQ, 32'h2);
        expect_reg(CHIP, IRQ_STATUS, 32'h0, 32'h3, "chip IRQ_STATUS after clear");
        write_reg(CHIP, IRQ_MASK, 32'h0);
        irq_quiet_from_ps = now_ps() + 1000000;
        irq_allowed = 1'b0;
        write_reg(SPAN_A, SPAN_MASK, 32'h0);
        write_reg(SPAN_B, SPAN_MASK, 32'h0);
        write_reg(CHIP, BIST_MODE, 32'h0);
        wait_status(SPAN_A, 3, 1'b0, 10.0, "span A BIST mode still accepted");
        wait_status(SPAN_B, 3, 1'b0, 10.0, "span B BIST mode still accepted");

        // The host rewrites the taps after BIST
        for (int word = 0; word < 512; word += 73) begin
            write_reg(SPAN_A, EQ + 12'(word), 32'(word * 1031));
            expect_reg(SPAN_A, EQ + 12'(word), 32'(word * 1031), 32'hFFFF_FFFF, "EQ after BIST");
        end
        write_reg(SPAN_B, TAP1 + 12'd17, 32'h0000_0777);
        expect_reg(SPAN_B, TAP1 + 12'd17, 32'h0000_0777, 32'hFFFF_FFFF, "TAP1 after BIST");

        // A BIST request during training is refused until the span is idle
        set_mode(SPAN_A, MODE_TRAINING);
        wait_symbols(4.0);
        write_reg(CHIP, BIST_MODE, 32'h1);
        for (int i = 0; i < 5; i++) begin
            wait_symbols(3.0);
            expect_reg(SPAN_A, STATUS, 32'h0000_0001, 32'h0000_001B, "BIST mode accepted in training");
        end
        write_reg(SPAN_A, BIST_CTRL, 32'h1);
        wait_symbols(3.0);
        expect_reg(SPAN_A, STATUS, 32'h0000_0001, 32'h0000_001B, "BIST started in training");
        check(u_dac_a.training_checked > 10, "span A not training with a refused BIST request");
        set_mode(SPAN_A, MODE_IDLE);
        wait_status(SPAN_A, 3, 1'b1, 10.0, "span A BIST mode not accepted once idle");
        write_reg(SPAN_A, BIST_CTRL, 32'h1);
        wait_status(SPAN_A, 4, 1'b1, 4.0, "span A BIST not running");
        wait_status(SPAN_A, 4, 1'b0, 160.0, "span A second BIST not done");
        expect_reg(SPAN_A, STATUS, 32'h0000_0028, 32'h0000_0078, "STATUS after the second BIST");
        expect_reg(SPAN_A, BIST_RESULT, 32'h0, 32'h1F, "BIST_RESULT of the second BIST");
        write_reg(CHIP, BIST_MODE, 32'h0);
        wait_status(SPAN_A, 3, 1'b0, 10.0, "span A BIST mode still accepted");
    endtask

    // ========================================================================
    // Test: disable
    // ========================================================================

    task automatic test_disable();
        bit          ok;
        longint      off_ps;
        longint      data_ps;
        logic [31:0] data;

        // Both spans go to data mode during the silent far-end period, so
        // the stores carry decisions of a silent line. The disable only
        // needs traffic on the store link, not a trained receiver. The echo
        // is left out, so every slicer input is exactly 0. Span A's line is
        // a small constant instead, which its FFE cancels between taps 8
        // and 31.
        load_case("data", ok);
        if (!ok) return;
        u_adc_a.u_echo.clear_taps();
        u_adc_b.u_echo.clear_taps();
        u_adc_a.dc_offset = CANCEL_LEVEL;
        release_reset(1'b1);
        enable_spans(2'b11);
        start_training(0, 1'b0);
        start_training(1, 1'b0);
        set_payload_timing();

        // Span B precodes in data mode, and its DAC monitor takes the
        // precoder sum off again
        for (int i = 0; i < 3; i++) begin
            write_reg(SPAN_B, EQ + 12'(255 + PRECODER_INDEX[i]), 32'(PRECODER_VALUE[i]));
            u_dac_b.set_precoder_tap(PRECODER_INDEX[i], PRECODER_VALUE[i]);
        end
        write_reg(SPAN_A, EQ + 12'd8, -CANCEL_TAP);
        write_reg(SPAN_A, EQ + 12'd31, CANCEL_TAP);
        set_mode(SPAN_A, MODE_DATA);
        set_mode(SPAN_B, MODE_DATA);
        data_ps = u_ring.request_end_ps;

        // At v = 0 subsets 0 and 3 tie in every symbol and all path metrics
        // stay equal, so the decoders trace back from state 0 and decide the
        // line triplet 100, which descrambles to 001. The first 16 triplets
        // come from the reset survivor memory, and the descrambler, the store
        // and the other encoder add about 19 symbols.
        #(real'(data_ps - now_ps()) / 1000.0 + 44.0 * symbol_ns);
        pattern_expected = 3'b001;
        pattern_watch    = 1'b1;
        wait_symbols(10.0);
        pattern_watch    = 1'b0;
        note($sformatf("payload 001 from a silent line: %0d and %0d triplets, %0d and %0d others",
                       pattern_good[0], pattern_good[1], pattern_bad[0], pattern_bad[1]));
        for (int span = 0; span < 2; span++) begin
            check(pattern_good[span] >= 8 && pattern_bad[span] == 0,
                  $sformatf("%s DAC carries %0d payload triplets other than 001 and %0d of 001%s",
                            span == 0 ? "span A" : "span B", pattern_bad[span], pattern_good[span],
                            " from a silent line"));
        end
        expect_reg(SPAN_A, STATUS, 32'h0000_0082, 32'h0000_0087, "span A STATUS before the disable");
        expect_reg(SPAN_B, STATUS, 32'h0000_0082, 32'h0000_0087, "span B STATUS before the disable");
        check_echo_decay(data_ps);

        // Span A disabled in data mode without a MODE write: its DAC goes
        // to 0 and span B's encoder sends fill.
        u_dac_a.allow_cut();
        enable_spans(2'b10);
        off_ps = now_ps();
        u_payload_b.stop();
        u_dac_a.watch_zero(off_ps + longint'(3.0 * symbol_ns * 1000.0));
        u_payload_a.expect_fill(off_ps + longint'(3.0 * symbol_ns * 1000.0));
        read_reg(SPAN_A, MODE, data, 1'b1);
        check(data == 32'h0, "disabled span returns data");
        expect_reg(CHIP, BUS_ERROR, 32'h1, 32'hF, "BUS_ERROR after a disabled-span read");
        write_reg(CHIP, BUS_ERROR, 32'hF);
        write_reg(SPAN_A, MODE, 32'h1, 1'b1);
        wait_symbols(40.0);
        expect_reg(SPAN_B, STORE_FILL, 32'h0, 32'h1F, "span B STORE_FILL with span A disabled");
        expect_reg(SPAN_B, SLIP_COUNT, 32'h0, 32'hFFFF, "span B SLIP_COUNT with span A disabled");
        check(u_payload_a.fill_symbols > 30, "span B did not send fill with span A disabled");

        // Enabled again: idle mode, taps as they were. Span A's store is held
        // empty in idle mode, so span B goes on sending fill.
        enable_spans(2'b11);
        note("span A enabled again");
        u_dac_a.release_zero();
        expect_reg(SPAN_A, MODE, 32'h0, 32'h3, "span A MODE after re-enable");
        expect_reg(SPAN_A, STATUS, 32'h0000_0004, 32'h0000_0007, "span A STATUS after re-enable");
        write_reg(SPAN_A, TAP0 + 12'd100, 32'h0012_3456);
        write_reg(SPAN_A, EQ + 12'd300, 32'h00FE_DCBA);
        enable_spans(2'b10);
        note("span A disabled in idle mode");
        read_reg(SPAN_A, TAP0 + 12'd100, data, 1'b1);
        check(data == 32'h0, "disabled span returns tap data");
        wait_symbols(10.0);
        enable_spans(2'b11);
        expect_reg(SPAN_A, TAP0 + 12'd100, 32'h0012_3456, 32'hFFFF_FFFF, "tap after disable");
        expect_reg(SPAN_A, EQ + 12'd300, 32'hFFFE_DCBA, 32'hFFFF_FFFF, "precoder word after disable");
        write_reg(SPAN_A, EQ + 12'd300, 32'h0);

        check(u_payload_a.fill_symbols > 60, "span B did not send fill with span A idle");

        // A span in soft reset
        write_reg(CHIP, SPAN_RESET, 32'h1);
        read_reg(SPAN_A, SPAN_ID, data, 1'b1);
        check(data == 32'h0, "span in reset returns data");
        write_reg(SPAN_A, ADAPT, 32'h2, 1'b1);
        expect_reg(CHIP, BUS_ERROR, 32'h1, 32'hF, "BUS_ERROR after access to a span in reset");
        write_reg(CHIP, BUS_ERROR, 32'hF);
        write_reg(CHIP, SPAN_RESET, 32'h0);
        expect_reg(SPAN_A, SPAN_ID, 32'h1, 32'hFFFF_FFFF, "span A SPAN_ID after soft reset");
        expect_reg(SPAN_A, ADAPT, 32'h8, 32'hF, "span A ADAPT after soft reset");
        expect_reg(CHIP, BUS_ERROR, 32'h0, 32'hF, "BUS_ERROR after the span answered");
    endtask

    // ========================================================================
    // Echo adaptation in data mode
    // ========================================================================

    // With no echo on the line, each phase's error is the echo of its one
    // large tap, so the tap falls by one step at each adapting symbol, which
    // comes every ADAPT symbols in data mode. The write lands between two
    // sweeps and the read returns the last write-back, so the window is
    // known to within a symbol at each end. Lane L's tap is in phase L.
    task automatic check_echo_decay(longint data_ps);
        logic [31:0] mu;
        logic [31:0] adapt;
        longint      start_ps;
        longint      written_ps [2];
        int          value;
        int          drop;
        real         window;
        int          least;
        int          most;

        start_ps = data_ps + longint'(DECAY_START_SYMBOLS * symbol_ns * 1000.0);
        if (start_ps > now_ps()) begin
            #(real'(start_ps - now_ps()) / 1000.0);
        end
        read_reg(SPAN_A, MU, mu);
        read_reg(SPAN_A, ADAPT, adapt);
        write_reg(SPAN_A, MU, {mu[31:4], 4'hF});
        write_reg(SPAN_A, ADAPT, DECAY_ADAPT);
        for (int lane = 0; lane < 2; lane++) begin
            write_reg(SPAN_A, echo_address(lane, DECAY_TAP[lane]), DECAY_VALUE);
            written_ps[lane] = u_ring.request_end_ps;
        end
        wait_symbols(DECAY_SYMBOLS);

        for (int lane = 0; lane < 2; lane++) begin
            read_tap(SPAN_A, echo_address(lane, DECAY_TAP[lane]), value);
            window = real'(u_ring.response_start_ps - written_ps[lane]) / (symbol_ns * 1000.0);
            least  = int'($floor((window - 2.0) / real'(DECAY_ADAPT)));
            most   = int'($floor((window + 2.0) / real'(DECAY_ADAPT))) + 1;
            drop   = DECAY_VALUE - value;
            note($sformatf("span A lane %0d tap %0d fell by %0d in %0.1f symbols at ADAPT %0d",
                           lane, DECAY_TAP[lane], drop, window, DECAY_ADAPT));
            check(drop >= least * DECAY_STEP_LOW && drop <= most * DECAY_STEP_HIGH,
                  $sformatf("span A lane %0d tap %0d fell by %0d in %0.1f symbols, not %0d to %0d updates",
                            lane, DECAY_TAP[lane], drop, window, least, most));
            write_reg(SPAN_A, echo_address(lane, DECAY_TAP[lane]), 32'h0);
        end
        write_reg(SPAN_A, MU, mu);
        write_reg(SPAN_A, ADAPT, adapt);
    endtask

    // ========================================================================
    // Test: tail
    // ========================================================================

    // The tail echo of delays 188 and 380 lands on the last tap of each lane
    // (95 and 191) in both phases, with a small part on the neighbours. A
    // tap of 2^18 cancels one ADC count per unit of x. The phase 1 last
    // taps stay near 0 when the last-tap sign register is loaded after
    // every sweep, which is what this test must catch.
    localparam real TAP_UNIT = 262144.0;

    task automatic read_lane_end(logic [1:0] target, int phase, int last, output int values [4]);
        for (int i = 0; i < 4; i++) begin
            read_tap(target, echo_address(phase, last - 3 + i), values[i]);
        end
    endtask

    task automatic check_lane_end(int span, int phase, int last, real gain);
        int  values [4];
        real expected;
        real sum;
        expected = gain * TAP_UNIT;
        read_lane_end(span_target(span), phase, last, values);
        sum = 0.0;
        for (int i = 0; i < 4; i++) begin
            sum += real'(values[i]);
        end
        note($sformatf("%s phase %0d taps %0d to %0d: %0d %0d %0d %0d (echo %0.0f)",
                       span_name(span_target(span)), phase, last - 3, last, values[0], values[1],
                       values[2], values[3], expected));
        check(sum / expected > TAIL_SUM_LOW && sum / expected < TAIL_SUM_HIGH,
              $sformatf("%s phase %0d taps %0d to %0d sum to %0.0f for an echo of %0.0f",
                        span_name(span_target(span)), phase, last - 3, last, sum, expected));
        check(real'(values[3]) / expected > TAIL_LAST_LOW,
              $sformatf("%s phase %0d last tap %0d holds %0d for an echo of %0.0f",
                        span_name(span_target(span)), phase, last, values[3], expected));
    endtask

    task automatic test_tail();
        bit     ok;
        int     lane_last [2];
        real    lane_gain [2];
        longint due_ps;

        bring_up("tail", 1'b1, ok);
        if (!ok) return;
        check(case_echo_count == 2 && case_echo_delay[0] == 188 && case_echo_delay[1] == 380,
              "tail case echo is not at delays 188 and 380");
        lane_last[0] = 95;
        lane_last[1] = 191;
        lane_gain[0] = case_echo_gain[0];
        lane_gain[1] = case_echo_gain[1];

        // Taps read 700 symbols into the MU_ECHO 6 stage, with the far end
        // still silent
        due_ps = training_symbol_ps(1, TAIL_SYMBOLS);
        #(real'(due_ps - now_ps()) / 1000.0);
        for (int span = 0; span < 2; span++) begin
            for (int phase = 0; phase < 2; phase++) begin
                for (int lane = 0; lane < 2; lane++) begin
                    check_lane_end(span, phase, lane_last[lane], lane_gain[lane]);
                end
            end
        end
        check_echo_peak();
    endtask

    // ========================================================================
    // Test: long_data
    // ========================================================================

    // Outside the sign-off list. The case comes from +case (long by
    // default), and the payload is checked until LONG_END_SYMBOLS before the
    // far end's data runs out.
    localparam real LONG_END_SYMBOLS = 400.0;
    localparam real LONG_LEAST_SYMBOLS = 5000.0;

    task automatic test_long_data();
        bit    ok;
        string name;
        real   checked;
        real   worst;
        logic [31:0] data;

        if (!$value$plusargs("case=%s", name)) begin
            name = "long";
        end
        bring_up(name, 1'b1, ok);
        if (!ok) return;
        wait_far_data();
        check_echo_peak();
        enter_data();
        u_payload_a.search(1'b0);
        u_payload_b.search(1'b0);
        wait_lock(0, 200.0);
        wait_lock(1, 200.0);

        checked = real'(case_data) - LONG_END_SYMBOLS;
        check(checked >= LONG_LEAST_SYMBOLS,
              $sformatf("case %s has %0d data symbols, too few for a long run", name, case_data));
        check_payloads(checked);

        for (int span = 0; span < 2; span++) begin
            expect_reg(span_target(span), MODE, MODE_DATA, 32'h3, "MODE in data mode");
            expect_reg(span_target(span), STATUS, 32'h0000_0182, 32'h0000_01F7, "STATUS in data mode");
            expect_reg(span_target(span), SLIP_COUNT, 32'h0, 32'hFFFF, "SLIP_COUNT at +-50 ppm");
            read_reg(span_target(span), STORE_FILL, data);
            check(data[4:0] >= 5'd6 && data[4:0] <= 5'd10,
                  $sformatf("%s store fill %0d is not centered", span_name(span_target(span)), data[4:0]));
        end

        check(u_payload_a.good >= int'(0.95 * checked) && u_payload_b.good >= int'(0.95 * checked),
              $sformatf("only %0d and %0d triplets checked of %0.0f symbols", u_payload_a.good,
                        u_payload_b.good, checked));
        check(u_payload_a.mismatches == 0 && u_payload_b.mismatches == 0,
              $sformatf("%0d and %0d payload triplets wrong", u_payload_a.mismatches,
                        u_payload_b.mismatches));
        check(u_payload_a.latency_max - u_payload_a.latency_min < 2.0
              && u_payload_b.latency_max - u_payload_b.latency_min < 2.0,
              "latency moved by two symbols or more");
        worst = (u_payload_a.latency_max > u_payload_b.latency_max)
              ? u_payload_a.latency_max : u_payload_b.latency_max;
        check(worst <= LATENCY_MOST, $sformatf("latency %0.2f symbols above %0.0f", worst, LATENCY_MOST));
        $display("FIGURE long_triplets_a %0d", u_payload_a.good);
        $display("FIGURE long_triplets_b %0d", u_payload_b.good);
        $display("FIGURE long_latency_symbols %0.2f", worst);
    endtask

    `include "tests_payload.sv"
    `include "tests_history.sv"
    `include "tests_echo_gap.sv"
    `include "tests_rails.sv"

    // ========================================================================
    // Run
    // ========================================================================

    real watchdog_symbols;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
        end
        case (test_name)
            "workload":   watchdog_symbols = 3500.0;
            "data":       watchdog_symbols = 4000.0;
            "idle":       watchdog_symbols = 1000.0;
            "one_span":   watchdog_symbols = 1000.0;
            "reset_chip": watchdog_symbols = 800.0;
            "reset_span": watchdog_symbols = 4000.0;
            "reset_adc":  watchdog_symbols = 4000.0;
            "offset":     watchdog_symbols = 14000.0;
            "taps":       watchdog_symbols = 800.0;
            "bist":       watchdog_symbols = 1200.0;
            "disable":    watchdog_symbols = 800.0;
            "tail":       watchdog_symbols = 1400.0;
            "long_data":  watchdog_symbols = 30000.0;
            default:      watchdog_symbols = chained_symbols(test_name) > 0.0
                                           ? chained_symbols(test_name) : 100.0;
        endcase
        #1;
        foreach (chain[i]) watchdog_symbols += chained_symbols(chain[i]);
        #(watchdog_symbols * symbol_ns);
        fail($sformatf("watchdog after %0.0f symbols", watchdog_symbols));
        chain_stopped = 1'b1;
        finish_run();
    end

    initial begin
        #2;
        note($sformatf("test %s, clk_core period %0.4f ns", test_name, core_period_ns));
        case (test_name)
            "workload", "data", "idle", "one_span", "reset_chip", "reset_span", "reset_adc",
            "offset", "taps", "bist", "disable", "tail", "long_data", "history", "gate",
            "bist_reset", "reenable", "return_data", "adc_hold", "adc_drop", "echo_gap",
            "history_gap", "echo_lms", "rails": ;
            default: begin
                fail("unknown or missing +test");
                chain_stopped = 1'b1;
                finish_run();
            end
        endcase
    end

    // One process per test keeps each coroutine of the build small
    initial begin #2; if (test_name == "workload")   begin test_workload();   finish_run(); end end
    initial begin #2; if (test_name == "data")       begin test_data();       finish_run(); end end
    initial begin #2; if (test_name == "idle")       begin test_idle();       finish_run(); end end
    initial begin #2; if (test_name == "one_span")   begin test_one_span();   finish_run(); end end
    initial begin #2; if (test_name == "reset_chip") begin test_reset_chip(); finish_run(); end end
    initial begin #2; if (test_name == "reset_span") begin test_reset_span(); finish_run(); end end
    initial begin #2; if (test_name == "reset_adc")  begin test_reset_adc();  finish_run(); end end
    initial begin #2; if (test_name == "offset")     begin test_offset();     finish_run(); end end
    initial begin #2; if (test_name == "taps")       begin test_taps();       finish_run(); end end
    initial begin #2; if (test_name == "bist")       begin test_bist();       finish_run(); end end
    initial begin #2; if (test_name == "disable")    begin test_disable();    finish_run(); end end
    initial begin #2; if (test_name == "tail")       begin test_tail();       finish_run(); end end
    initial begin #2; if (test_name == "long_data")  begin test_long_data();  finish_run(); end end
    initial begin #2; wait_due("history");     test_history();     finish_run(); end
    initial begin #2; wait_due("gate");        test_gate();        finish_run(); end
    initial begin #2; wait_due("bist_reset");  test_bist_reset();  finish_run(); end
    initial begin #2; wait_due("reenable");    test_reenable();    finish_run(); end
    initial begin #2; wait_due("return_data"); test_return_data(); finish_run(); end
    initial begin #2; wait_due("adc_hold");    test_adc_hold();    finish_run(); end
    initial begin #2; wait_due("adc_drop");    test_adc_drop();    finish_run(); end
    initial begin #2; wait_due("echo_gap");    test_echo_gap();    finish_run(); end
    initial begin #2; wait_due("history_gap"); test_history_gap(); finish_run(); end
    initial begin #2; wait_due("echo_lms");    test_echo_lms();    finish_run(); end
    initial begin #2; wait_due("rails");       test_rails();       finish_run(); end

endmodule
