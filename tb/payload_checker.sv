// ============================================================================
// payload_checker.sv : far-end payload against the other span's DAC
// ============================================================================

`timescale 1ns/1ps

module payload_checker #(
    parameter string NAME = "payload"
) (
    input  int          symbol_count,
    input  int          symbol_kind,
    input  logic [2:0]  symbol_triplet,
    input  bit          symbol_clear,
    input  longint      symbol_time_ps
);

    localparam int MAX_TRIPLETS  = 32768;
    localparam int WINDOW        = 32;
    localparam int KIND_DATA     = 2;
    localparam int MESSAGE_LIMIT = 8;

    localparam int STATE_OFF    = 0;
    localparam int STATE_SEARCH = 1;
    localparam int STATE_LOCKED = 2;
    localparam int STATE_FILL   = 3;

    // Bit 3 marks a word that the payload file did not fill
    logic [3:0] payload [MAX_TRIPLETS];
    int         payload_total;

    // Far-end timing, set by the test
    real        first_data_ps;
    real        far_symbol_ps;
    real        local_symbol_ps;

    // Mode, set by the test
    int         state;
    bit         allow_slips;
    longint     tolerate_until_ps;
    longint     fill_from_ps;

    // Results
    int         error_count;
    int         messages;
    int         good;
    int         mismatches;
    int         tolerated;
    int         locks;
    int         overflow_slips;
    int         underflow_slips;
    int         fill_symbols;
    real        latency_first;
    real        latency_last;
    real        latency_min;
    real        latency_max;
    longint     lock_ps;
    int         good_since_slip;

    // Alignment
    logic [2:0] recent [WINDOW];
    int         recent_count;
    int         index;
    int         symbol_index;
    int         last_good_index;
    int         last_good_symbol;
    bit         resync;
    bit         gap_clean;

    initial begin
        payload_total     = 0;
        state             = STATE_OFF;
        allow_slips       = 1'b0;
        tolerate_until_ps = 0;
        fill_from_ps      = 0;
        error_count       = 0;
        messages          = 0;
        first_data_ps     = 0.0;
        far_symbol_ps     = 1.0;
        local_symbol_ps   = 1.0;
        symbol_index      = 0;
        clear_results();
    end

    function automatic longint now_ps();
        real now_ns;
        // A product with $realtime is taken in whole time units, so copy it first
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    task automatic fail(string reason);
        error_count++;
        messages++;
        if (messages <= MESSAGE_LIMIT) begin
            $display("BENCH FAIL %s: %s (at %0.1f ns)", NAME, reason, $realtime);
        end
    endtask

    task automatic clear_results();
        good            = 0;
        mismatches      = 0;
        tolerated       = 0;
        locks           = 0;
        overflow_slips  = 0;
        underflow_slips = 0;
        fill_symbols    = 0;
        latency_first   = -1.0;
        latency_last    = -1.0;
        latency_min     = 1.0e9;
        latency_max     = -1.0e9;
        lock_ps         = 0;
        good_since_slip = 0;
        recent_count    = 0;
        resync          = 1'b0;
    endtask

    // Payload file
    task automatic load(string path, int expected, output bit ok);
        int handle;
        ok = 1'b0;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        $fclose(handle);
        if (expected < 0 || expected >= MAX_TRIPLETS) begin
            fail($sformatf("%s: triplet count %0d out of range", path, expected));
            return;
        end
        for (int i = 0; i < MAX_TRIPLETS; i++) begin
            payload[i] = 4'h8;
        end
        $readmemh(path, payload);
        for (int i = 0; i < expected; i++) begin
            if (payload[i][3]) begin
                fail($sformatf("%s holds %0d triplets, expected %0d", path, i, expected));
                return;
            end
        end
        if (!payload[expected][3]) begin
            fail($sformatf("%s holds more than %0d triplets", path, expected));
            return;
        end
        payload_total = expected;
        ok            = 1'b1;
    endtask

    task automatic set_timing(real first_ps, real far_ps, real local_ps);
        first_data_ps   = first_ps;
        far_symbol_ps   = far_ps;
        local_symbol_ps = local_ps;
    endtask

    // Modes
    task automatic search(bit slips);
        clear_results();
        allow_slips = slips;
        state       = STATE_SEARCH;
    endtask

    task automatic expect_fill(longint from_ps);
        fill_from_ps = from_ps;
        fill_symbols = 0;
        state        = STATE_FILL;
    endtask

    task automatic tolerate(longint until_ps);
        tolerate_until_ps = until_ps;
    endtask

    task automatic stop();
        state = STATE_OFF;
    endtask

    // Far-end data symbols that have reached the ADC port by now
    function automatic int symbols_sent();
        return int'((real'(now_ps()) - first_data_ps) / far_symbol_ps) + 1;
    endfunction

    function automatic real latency_of(int payload_index, longint dac_ps);
        real adc_ps;
        adc_ps = first_data_ps + real'(payload_index) * far_symbol_ps;
        return (real'(dac_ps) - adc_ps) / local_symbol_ps;
    endfunction

    task automatic note_latency(real latency);
        latency_last = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
    endtask

    // Window search
    // The last WINDOW triplets are matched against the payload, no later
    // than what the far end has sent and, after a slip, near the place the
    // stream left off.
    function automatic int find_window();
        int high;
        int low;
        bit match;
        high = symbols_sent() - WINDOW;
        if (high > payload_total - WINDOW) high = payload_total - WINDOW;
        low = 0;
        if (resync) begin
            low = last_good_index - 40;
            if (low < 0) low = 0;
        end
        for (int start = low; start <= high; start++) begin
            match = 1'b1;
            for (int i = 0; i < WINDOW && match; i++) begin
                if (payload[start + i][2:0] != recent[(recent_count - WINDOW + i) % WINDOW]) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                return start;
            end
        end
        return -1;
    endfunction

    // Slips
    // An overflow slip drops exactly 8 triplets. An underflow slip sends
    // about 8 fill triplets and resumes with the next triplet, where fill
    // that matched the payload by chance moves the two counts alike.
    task automatic classify_slip(int start, int start_symbol);
        int skipped;
        int gap;
        skipped = start - (last_good_index + 1);
        gap     = start_symbol - (last_good_symbol + 1);
        if (skipped == 8 && gap == 0) begin
            overflow_slips++;
            $display("bench: %s overflow slip, 8 triplets dropped before triplet %0d", NAME, start);
        end else if (skipped <= 0 && skipped >= -3 && gap - skipped >= 7 && gap - skipped <= 10
                     && gap_clean) begin
            underflow_slips++;
            $display("bench: %s underflow slip, %0d fill symbols before triplet %0d",
                     NAME, gap - skipped, start);
        end else begin
            fail($sformatf("payload resumed at triplet %0d after %0d symbols, %0d triplets skipped",
                           start, gap, skipped));
        end
    endtask

    always @(symbol_count) begin
        symbol_index = symbol_index + 1;
        case (state)
            STATE_SEARCH: search_symbol();
            STATE_LOCKED: locked_symbol();
            STATE_FILL:   fill_symbol();
            default: ;
        endcase
    end

    task automatic search_symbol();
        int start;
        if (!symbol_clear) begin
            recent_count = 0;
            gap_clean    = 1'b0;
            return;
        end
        recent[recent_count % WINDOW] = symbol_triplet;
        recent_count++;
        if (recent_count < WINDOW) begin
            return;
        end
        start = find_window();
        if (start < 0) begin
            // Symbols before a window start are gap symbols
            if (resync && recent[(recent_count - WINDOW) % WINDOW] != 3'b000) begin
                gap_clean = 1'b0;
            end
            return;
        end
        if (resync) begin
            classify_slip(start, symbol_index - WINDOW + 1);
        end
        locks++;
        index            = start + WINDOW - 1;
        lock_ps          = now_ps();
        last_good_index  = index;
        last_good_symbol = symbol_index;
        good   += WINDOW;
        good_since_slip = WINDOW;
        if (latency_first < 0.0) begin
            latency_first = latency_of(index, symbol_time_ps);
            $display("bench: %s locked at triplet %0d, latency %0.2f symbols", NAME, index,
                     latency_first);
        end
        note_latency(latency_of(index, symbol_time_ps));
        state  = STATE_LOCKED;
        resync = 1'b0;
    endtask

    task automatic locked_symbol();
        bit tolerant;
        tolerant = now_ps() < tolerate_until_ps;
        index++;
        if (index >= payload_total) begin
            state = STATE_OFF;
            return;
        end
        if (symbol_kind == KIND_DATA && symbol_triplet == payload[index][2:0]) begin
            good++;
            good_since_slip++;
            note_latency(latency_of(index, symbol_time_ps));
            last_good_index  = index;
            last_good_symbol = symbol_index;
            return;
        end
        if (tolerant) begin
            tolerated++;
            return;
        end
        mismatches++;
        if (allow_slips && symbol_kind == KIND_DATA) begin
            // Look for the stream again from this symbol on
            resync       = 1'b1;
            gap_clean    = (symbol_triplet == 3'b000);
            recent_count = 0;
            recent[0]    = symbol_triplet;
            recent_count = 1;
            state        = STATE_SEARCH;
            return;
        end
        fail($sformatf("triplet %0d is %0d, expected %0d", index, symbol_triplet, payload[index][2:0]));
    endtask

    task automatic fill_symbol();
        if (now_ps() < fill_from_ps) begin
            return;
        end
        if (symbol_kind != KIND_DATA) begin
            fail("symbol is no data symbol where fill is expected");
            return;
        end
        if (!symbol_clear) begin
            return;
        end
        if (symbol_triplet != 3'b000) begin
            fail($sformatf("triplet %0d where fill is expected", symbol_triplet));
            return;
        end
        fill_symbols++;
    endtask

    // Replay watch
    // Every run of watch_window clear data triplets, fill left out, is
    // looked up among the last WATCH_RANGE triplets that the far end has
    // sent. The index of its newest triplet is marked as handed out, and a
    // match is a replay when that index was handed out before or lies below
    // stale_below, the first triplet sent after the last stop.
    localparam int WATCH_RANGE = 1024;
    localparam int WATCH_LIMIT = 16;

    bit         watching;
    int         watch_window;
    int         stale_below;
    bit         handed [MAX_TRIPLETS];
    logic [2:0] watch_recent [WATCH_LIMIT];
    int         watch_count;
    int         replays;
    int         replay_first;
    int         replay_last;
    int         watch_matches;

    initial begin
        watching      = 1'b0;
        watch_window  = 10;
        stale_below   = 0;
        watch_count   = 0;
        replays       = 0;
        replay_first  = -1;
        replay_last   = -1;
        watch_matches = 0;
    end

    task automatic watch(int window);
        for (int i = 0; i < MAX_TRIPLETS; i++) begin
            handed[i] = 1'b0;
        end
        watch_window = (window > WATCH_LIMIT) ? WATCH_LIMIT : window;
        watch_count  = 0;
        watching     = 1'b1;
    endtask

    task automatic set_stale_below(int first_new);
        stale_below = first_new;
    endtask

    // Chained test: state, timing, results and the replay watch as at
    // time 0
    task automatic restart();
        state             = STATE_OFF;
        allow_slips       = 1'b0;
        tolerate_until_ps = 0;
        fill_from_ps      = 0;
        messages          = 0;
        first_data_ps     = 0.0;
        far_symbol_ps     = 1.0;
        local_symbol_ps   = 1.0;
        symbol_index      = 0;
        index             = 0;
        last_good_index   = 0;
        last_good_symbol  = 0;
        gap_clean         = 1'b0;
        clear_results();
        watching          = 1'b0;
        watch_window      = 10;
        stale_below       = 0;
        watch_count       = 0;
        replays           = 0;
        replay_first      = -1;
        replay_last       = -1;
        watch_matches     = 0;
    endtask

    always @(symbol_count) begin
        if (watching) watch_symbol();
    end

    task automatic watch_symbol();
        int  high;
        int  low;
        int  newest;
        bit  match;
        bit  zero;
        if (symbol_kind != KIND_DATA || !symbol_clear) begin
            watch_count = 0;
            return;
        end
        for (int i = 0; i < WATCH_LIMIT - 1; i++) begin
            watch_recent[i] = watch_recent[i + 1];
        end
        watch_recent[WATCH_LIMIT - 1] = symbol_triplet;
        watch_count++;
        if (watch_count < watch_window) return;

        zero = 1'b1;
        for (int i = WATCH_LIMIT - watch_window; i < WATCH_LIMIT; i++) begin
            if (watch_recent[i] != 3'b000) zero = 1'b0;
        end
        if (zero) return;

        high = symbols_sent() - watch_window;
        if (high > payload_total - watch_window) high = payload_total - watch_window;
        low = high - WATCH_RANGE;
        if (low < 0) low = 0;
        for (int start = low; start <= high; start++) begin
            match = 1'b1;
            for (int i = 0; i < watch_window && match; i++) begin
                if (payload[start + i][2:0] != watch_recent[WATCH_LIMIT - watch_window + i]) begin
                    match = 1'b0;
                end
            end
            if (!match) continue;
            newest = start + watch_window - 1;
            watch_matches++;
            if (handed[newest] || newest < stale_below) begin
                replays++;
                if (replay_first < 0) replay_first = newest;
                replay_last = newest;
                if (handed[newest]) begin
                    fail($sformatf("triplets %0d to %0d handed out again", start, newest));
                end else begin
                    fail($sformatf("triplets %0d to %0d come from before the stop (first new triplet %0d)",
                                   start, newest, stale_below));
                end
            end
            handed[newest] = 1'b1;
        end
    endtask

endmodule
