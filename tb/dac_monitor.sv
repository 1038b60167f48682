// ============================================================================
// dac_monitor.sv : DAC port decoder and transmit checks
// ============================================================================

`timescale 1ns/1ps

module dac_monitor #(
    parameter string NAME = "dac"
) (
    input  logic        rst_n,
    input  logic        dac_clk,
    input  logic [3:0]  dac_data,
    input  logic        dac_frame,

    // Decoded words
    output int          word_count,
    output logic [15:0] word_value,
    output longint      word_time_ps,

    // Decoded symbols
    output int          symbol_count,
    output int          symbol_kind,
    output int          symbol_level,
    output logic [2:0]  symbol_triplet,
    output bit          symbol_clear,
    output longint      symbol_time_ps
);

    localparam int KIND_IDLE     = 0;
    localparam int KIND_TRAINING = 1;
    localparam int KIND_DATA     = 2;
    localparam int KIND_OTHER    = 3;
    localparam int MESSAGE_LIMIT = 5;

    int     error_count;
    int     messages [8];
    real    core_period_ns;

    // Controls set by the test
    bit     expect_zero;
    longint zero_from_ps;

    // Counters read by the test
    int     kind_count [4];
    int     training_checked;
    int     data_checked;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 8.6296;
        end
        error_count      = 0;
        word_count       = 0;
        word_value       = '0;
        word_time_ps     = 0;
        symbol_count     = 0;
        symbol_kind      = KIND_IDLE;
        symbol_level     = 0;
        symbol_triplet   = '0;
        symbol_clear     = 1'b0;
        symbol_time_ps   = 0;
        expect_zero      = 1'b0;
        zero_from_ps     = 0;
        training_checked = 0;
        data_checked     = 0;
        foreach (messages[i]) messages[i] = 0;
        foreach (kind_count[i]) kind_count[i] = 0;
    end

    function automatic longint now_ps();
        real now_ns;
        // A product with $realtime is taken in whole time units, so copy it first
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    // Failures are counted in full and printed a few times per kind
    task automatic fail(int kind, string reason);
        error_count++;
        messages[kind]++;
        if (messages[kind] <= MESSAGE_LIMIT) begin
            $display("BENCH FAIL %s: %s (at %0.1f ns)", NAME, reason, $realtime);
        end
    endtask

    task automatic watch_zero(longint from_ps);
        expect_zero  = 1'b1;
        zero_from_ps = from_ps;
    endtask

    task automatic release_zero();
        expect_zero = 1'b0;
    endtask

    // No check is made while the test runs the chip in scan mode, where the
    // DAC clock is clk_core
    bit suspended;

    initial suspended = 1'b0;

    task automatic suspend();
        suspended = 1'b1;
    endtask

    // The top's mask may close between the two loads of one symbol, so the
    // test allows one pair whose second word is 0 around a disable or reset.
    bit cut_allowed;
    int cuts;

    initial begin
        cut_allowed = 1'b0;
        cuts        = 0;
    end

    task automatic allow_cut();
        cut_allowed = 1'b1;
    endtask

    // A precoded sample after a data symbol is taken as data, so the test
    // announces each stop of a precoding span. The first sample of 0 after
    // the announcement then ends the data run, since an idle or disabled
    // span sends 0.
    bit stop_announced;
    int stops;

    initial begin
        stop_announced = 1'b0;
        stops          = 0;
    end

    task automatic announce_stop();
        stop_announced = 1'b1;
    endtask

    // Output edges
    // The outputs must change on the falling edge of dac_clk. The check
    // waits 1 ps so that the clock process of the same time step has run.
    longint last_rise_ps;
    longint last_fall_ps;
    longint reset_release_ps;
    bit     clock_seen;

    initial begin
        last_rise_ps     = 0;
        last_fall_ps     = -1;
        reset_release_ps = 0;
        clock_seen       = 1'b0;
    end

    always @(posedge rst_n) reset_release_ps = now_ps();

    always @(negedge dac_clk) last_fall_ps = now_ps();

    always @(dac_data or dac_frame) begin
        longint change_ps;
        change_ps = now_ps();
        #0.001;
        if (rst_n && !suspended && change_ps > reset_release_ps && change_ps != last_fall_ps) begin
            fail(0, $sformatf("outputs changed at %0d ps, away from a falling edge of the DAC clock",
                              change_ps));
        end
    end

    // Words
    int          nibble_index;
    bit          framing;
    logic [15:0] shift;
    longint      start_ps;

    // Symbols
    int          word_phase;
    logic [15:0] previous_word;
    bit          have_previous;
    logic [15:0] first_word;
    longint      first_word_ps;

    // Payload descrambler
    logic [22:0] line_history;
    int          line_bits;
    logic [2:0]  payload_triplet;
    bit          payload_clear;

    initial begin
        line_history    = '0;
        line_bits       = 0;
        payload_triplet = '0;
        payload_clear   = 1'b0;
    end

    // Precoder taps P_1 to P_96 set by the test, and the samples sent,
    // newest first
    int          precoder_tap [97];
    bit          precoding;
    logic [11:0] sent [96];

    initial begin
        precoding = 1'b0;
        foreach (precoder_tap[i]) precoder_tap[i] = 0;
        foreach (sent[i]) sent[i] = '0;
    end

    task automatic set_precoder_tap(int index, int value);
        precoder_tap[index] = value;
        precoding           = 1'b1;
    endtask

    // Chained test: controls, counters and message limits as at time 0,
    // while rst_n is low
    task automatic restart();
        expect_zero      = 1'b0;
        zero_from_ps     = 0;
        suspended        = 1'b0;
        cut_allowed      = 1'b0;
        cuts             = 0;
        precoding        = 1'b0;
        stop_announced   = 1'b0;
        stops            = 0;
        training_checked = 0;
        data_checked     = 0;
        line_history     = '0;
        payload_triplet  = '0;
        payload_clear    = 1'b0;
        trellis_state    = '0;
        training_index   = 0;
        orientation      = -1;
        foreach (precoder_tap[i]) precoder_tap[i] = 0;
        foreach (messages[i]) messages[i] = 0;
        foreach (kind_count[i]) kind_count[i] = 0;
    endtask

    // Transmit sequence checks
    int          previous_kind;
    logic [3:0]  trellis_state;
    int          training_index;
    bit          training_bits [64];
    logic [14:0] training_history;
    int          orientation;

    initial begin
        nibble_index  = 0;
        framing       = 1'b0;
        word_phase    = -1;
        have_previous = 1'b0;
        previous_kind = KIND_IDLE;
        trellis_state = '0;
        training_index = 0;
        orientation   = -1;
    end

    always @(posedge dac_clk or negedge rst_n) begin
        if (!rst_n) begin
            // The DAC holds 0 while the chip is in reset
            nibble_index  = 0;
            framing       = 1'b0;
            word_phase    = -1;
            have_previous = 1'b0;
            clock_seen    = 1'b0;
            previous_kind = KIND_IDLE;
            line_bits     = 0;
            foreach (sent[i]) sent[i] = '0;
        end else if (!suspended) begin
            check_clock();
            if (dac_frame) begin
                if (nibble_index != 0 && nibble_index != 4) begin
                    fail(1, $sformatf("frame on nibble %0d of a word", nibble_index));
                end
                shift        = {12'h000, dac_data};
                start_ps     = now_ps();
                nibble_index = 1;
                framing      = 1'b1;
            end else if (nibble_index >= 1 && nibble_index <= 3) begin
                shift        = {shift[11:0], dac_data};
                nibble_index = nibble_index + 1;
                if (nibble_index == 4) begin
                    emit_word(shift, start_ps, 1'b1);
                end
            end else if (nibble_index == 4) begin
                fail(1, "no frame after a complete word");
                nibble_index = 0;
            end
        end
    end

    // Clock period
    task automatic check_clock();
        longint period_ps;
        longint expected_ps;
        expected_ps = longint'(28.0 * core_period_ns * 1000.0);
        if (clock_seen) begin
            period_ps = now_ps() - last_rise_ps;
            if (period_ps > expected_ps + 10 || period_ps < expected_ps - 10) begin
                fail(2, $sformatf("DAC clock period %0d ps, expected %0d ps", period_ps, expected_ps));
            end
        end
        clock_seen   = 1'b1;
        last_rise_ps = now_ps();
    endtask

    // One word, then symbol pairing
    // Both words of a symbol carry the same dac_word, so the first word that
    // differs from its predecessor fixes which words open a symbol.
    task automatic emit_word(logic [15:0] value, longint time_ps, bit live);
        int index;
        word_value   = value;
        word_time_ps = time_ps;
        word_count   = word_count + 1;
        if (!live) begin
            return;
        end
        index = word_count;
        if (value[3:0] != 4'h0) begin
            fail(3, $sformatf("word %04h has a nonzero low nibble", value));
        end
        if (expect_zero && time_ps >= zero_from_ps && value != 16'h0000) begin
            fail(4, $sformatf("word %04h where the DAC must send 0", value));
        end
        if (word_phase < 0) begin
            if (have_previous && value != previous_word) begin
                word_phase = index % 2;
            end
        end
        if (word_phase >= 0) begin
            if (index % 2 == word_phase) begin
                first_word    = value;
                first_word_ps = time_ps;
            end else begin
                if (value != first_word && cut_allowed && value == 16'h0000) begin
                    cut_allowed = 1'b0;
                    cuts++;
                    $display("bench: %s symbol cut to 0 after word %04h by the mask", NAME, first_word);
                end else if (value != first_word) begin
                    fail(5, $sformatf("words %04h and %04h of one symbol differ", first_word, value));
                end
                emit_symbol(first_word, first_word_ps);
            end
        end
        previous_word = value;
        have_previous = 1'b1;
    endtask

    // Symbol classification
    // With the precoder taps at 0 a data sample is 128 a with a odd, a
    // training sample is +-1024 and an idle sample is 0. With taps set, a
    // data sample plus the precoder sum over the samples sent before it is
    // 128 a modulo 4096. A symbol after a data symbol is taken as data,
    // because a precoded sample may equal an idle or training value, unless
    // it is the 0 of an announced stop.
    task automatic emit_symbol(logic [15:0] value, longint time_ps);
        logic signed [11:0] sample;
        logic signed [11:0] carried;
        longint             sum;
        int                 amplitude;
        int                 level;
        int                 kind;
        sample = value[15:4];
        level  = 0;
        sum    = 0;
        for (int k = 1; k <= 96; k++) begin
            sum += longint'(precoder_tap[k]) * longint'($signed(sent[k-1]));
        end
        carried = 12'(int'(sample) + int'((sum + 64'sd2097152) >>> 22));
        for (int i = 95; i > 0; i--) begin
            sent[i] = sent[i-1];
        end
        sent[0] = sample;
        if (precoding && previous_kind == KIND_DATA && stop_announced && sample == 12'sd0) begin
            kind           = KIND_IDLE;
            stop_announced = 1'b0;
            stops++;
        end else if (precoding && (previous_kind == KIND_DATA
                                   || !(sample == 12'sd0 || sample == 12'sd1024 || sample == -12'sd1024))) begin
            if (carried[7:0] == 8'h80) begin
                kind      = KIND_DATA;
                amplitude = int'(carried) / 128;
                level     = (amplitude + 15) / 2;
            end else begin
                kind = KIND_OTHER;
                fail(6, $sformatf("precoded sample %0d carries %0d, no data value", sample, carried));
            end
        end else if (sample == 12'sd0) begin
            kind = KIND_IDLE;
        end else if (sample == 12'sd1024 || sample == -12'sd1024) begin
            kind = KIND_TRAINING;
        end else if (sample[7:0] == 8'h80) begin
            kind      = KIND_DATA;
            amplitude = int'(sample) / 128;
            level     = (amplitude + 15) / 2;
        end else begin
            kind = KIND_OTHER;
            fail(6, $sformatf("transmit sample %0d is no idle, training or data value", sample));
        end
        kind_count[kind]++;

        if (kind == KIND_DATA) begin
            check_trellis(level);
            descramble({level[3], level[2], level[0]});
        end else begin
            line_bits = 0;
        end
        if (kind == KIND_TRAINING) begin
            check_training(sample > 0);
        end
        previous_kind = kind;

        symbol_kind    = kind;
        symbol_level   = level;
        symbol_triplet = payload_triplet;
        symbol_clear   = (kind == KIND_DATA) && payload_clear;
        symbol_time_ps = time_ps;
        symbol_count   = symbol_count + 1;
    endtask

    // Payload descrambler
    // The line bits of a triplet enter b2 first. The descrambler is in step
    // once 23 line bits of unbroken data mode have passed, so a triplet with
    // an earlier bit is marked as not clear.
    task automatic descramble(logic [2:0] line);
        payload_clear = (line_bits >= 23);
        for (int position = 2; position >= 0; position--) begin
            payload_triplet[position] = line[position] ^ line_history[17] ^ line_history[22];
            line_history = {line_history[21:0], line[position]};
            line_bits++;
        end
    endtask

    // Trellis parity
    // The encoder starts at state 0 on entry to data mode.
    task automatic check_trellis(int level);
        logic [3:0] label;
        logic       b0;
        label = level[3:0];
        if (previous_kind != KIND_DATA) begin
            trellis_state = 4'h0;
        end
        if (label[1] != trellis_state[0]) begin
            fail(7, $sformatf("level %0d breaks the trellis parity of state %0d", level, trellis_state));
        end
        b0 = label[0];
        trellis_state = {trellis_state[0], trellis_state[3], trellis_state[2] ^ b0,
                         trellis_state[1] ^ trellis_state[0]};
        data_checked++;
    endtask

    // Training sequence
    // The first 45 bits must appear in the all-ones-seeded sequence within
    // 15 bits of its start, which holds for any output tap. Both shift
    // directions of the register are accepted, and later bits must keep the
    // recurrence that matched.
    task automatic check_training(bit value);
        if (previous_kind != KIND_TRAINING) begin
            training_index = 0;
            orientation    = -1;
        end
        if (orientation >= 0) begin
            if (!recurrence_holds(orientation, training_history, value)) begin
                fail(8, "training bit breaks the x^15 + x^14 + 1 sequence");
            end
            training_checked++;
        end else if (training_index < 45) begin
            training_bits[training_index] = value;
            if (training_index == 44) begin
                orientation = seed_orientation();
                if (orientation < 0) begin
                    fail(8, "training sequence is not x^15 + x^14 + 1 from an all-ones seed");
                end
            end
        end
        training_history = {training_history[13:0], value};
        training_index++;
    endtask

    function automatic bit recurrence_holds(int kind, logic [14:0] history, bit value);
        if (kind == 0) begin
            return value == (history[13] ^ history[14]);
        end
        return value == (history[0] ^ history[14]);
    endfunction

    function automatic int seed_orientation();
        bit          reference [110];
        logic [14:0] history;
        bit          match;
        for (int kind = 0; kind < 2; kind++) begin
            history = 15'h7FFF;
            for (int i = 0; i < 15; i++) begin
                reference[i] = 1'b1;
            end
            for (int i = 15; i < 110; i++) begin
                reference[i] = (kind == 0) ? (history[13] ^ history[14]) : (history[0] ^ history[14]);
                history      = {history[13:0], reference[i]};
            end
            for (int offset = 0; offset <= 15; offset++) begin
                match = 1'b1;
                for (int i = 0; i < 45; i++) begin
                    if (training_bits[i] != reference[offset + i]) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    return kind;
                end
            end
        end
        return -1;
    endfunction

endmodule
