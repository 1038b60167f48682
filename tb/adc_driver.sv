// ============================================================================
// adc_driver.sv : ADC port driver with far-end vector and echo
// ============================================================================

`timescale 1ns/1ps

module adc_driver #(
    parameter string NAME           = "adc",
    parameter real   CONV_PERIOD_NS = 61.035
) (
    input  logic        clk_conv,
    input  logic        rst_n,

    // Own DAC words for the echo
    input  int          word_count,
    input  logic [15:0] word_value,
    input  longint      word_time_ps,

    output logic [3:0]  adc_data,
    output logic        adc_frame
);

    localparam int  MAX_SAMPLES    = 131072;
    // Data changes this long after the clk_conv edge, inside the 24 ns
    // input budget.
    localparam real DRIVE_DELAY_NS = 20.0;

    // Bit 16 marks a word that the vector file did not fill
    logic [16:0] far_memory [MAX_SAMPLES];
    int          far_total;
    bit          start_pending;
    bit          running;
    bit          exhausted;
    int          first_index;
    int          far_index;
    int          current_index;
    longint      start_ps;
    int          conv_count;
    logic [15:0] sample;
    int          echo_value;
    int          echo_peak;
    int          error_count;

    // Constant added to every sample, set by the test
    int          dc_offset;

    // Frames still to be restarted on their fourth nibble, set by the test
    int          frame_restarts;

    // Samples to be dropped, set by the test: vector indices in rising order,
    // each with the nibble (2 to 4) from which the frame stays high until the
    // next regular frame
    int          drop_index [$];
    int          drop_nibble [$];
    int          drops_sent;
    int          cut_from;

    // clk_conv period, set by the test when the clock runs off nominal
    real         conv_period_ns;

    echo_path u_echo (
        .rst_n        (rst_n),
        .word_count   (word_count),
        .word_value   (word_value),
        .word_time_ps (word_time_ps)
    );

    initial begin
        adc_data       = 4'h0;
        adc_frame      = 1'b0;
        far_total      = 0;
        start_pending  = 1'b0;
        running        = 1'b0;
        exhausted      = 1'b0;
        first_index    = 0;
        far_index      = 0;
        current_index  = -1;
        start_ps       = 0;
        conv_count     = 0;
        sample         = '0;
        echo_peak      = 0;
        error_count    = 0;
        dc_offset      = 0;
        frame_restarts = 0;
        drops_sent     = 0;
        cut_from       = 0;
        conv_period_ns = CONV_PERIOD_NS;
    end

    function automatic longint now_ps();
        real now_ns;
        // A product with $realtime is taken in whole time units, so copy it first
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    task automatic fail(string reason);
        error_count++;
        $display("BENCH FAIL %s: %s (at %0.1f ns)", NAME, reason, $realtime);
    endtask

    // Vector file
    // A missing file, a short file or a long file is a failure.
    task automatic load(string path, int expected, output bit ok);
        int handle;
        ok = 1'b0;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        $fclose(handle);
        if (expected <= 0 || expected >= MAX_SAMPLES) begin
            fail($sformatf("%s: sample count %0d out of range", path, expected));
            return;
        end
        for (int i = 0; i < MAX_SAMPLES; i++) begin
            far_memory[i] = 17'h10000;
        end
        $readmemh(path, far_memory);
        for (int i = 0; i < expected; i++) begin
            if (far_memory[i][16]) begin
                fail($sformatf("%s holds %0d samples, expected %0d", path, i, expected));
                return;
            end
        end
        if (!far_memory[expected][16]) begin
            fail($sformatf("%s holds more than %0d samples", path, expected));
            return;
        end
        far_total = expected;
        ok        = 1'b1;
    endtask

    // Sample 0 of the vector is the first frame after the first reset
    initial begin
        @(posedge rst_n);
        first_index   = 0;
        start_pending = 1'b1;
    end

    // Chained test: the driver returns to its start state while rst_n is
    // low and the clocks are held, and the vector starts again with the
    // first frame after the release
    bit restart_pending;

    initial restart_pending = 1'b0;

    always @(posedge rst_n) begin
        if (restart_pending) begin
            restart_pending = 1'b0;
            first_index     = 0;
            start_pending   = 1'b1;
        end
    end

    task automatic restart();
        adc_data        = 4'h0;
        adc_frame       = 1'b0;
        start_pending   = 1'b0;
        running         = 1'b0;
        exhausted       = 1'b0;
        first_index     = 0;
        far_index       = 0;
        current_index   = -1;
        start_ps        = 0;
        conv_count      = 0;
        sample          = '0;
        echo_peak       = 0;
        dc_offset       = 0;
        frame_restarts  = 0;
        drops_sent      = 0;
        cut_from        = 0;
        conv_period_ns  = CONV_PERIOD_NS;
        drop_index.delete();
        drop_nibble.delete();
        restart_pending = 1'b1;
    endtask

    function automatic real sample_time_ps(real index);
        return real'(start_ps) + (index - real'(first_index)) * 8.0 * conv_period_ns * 1000.0;
    endfunction

    // Frames
    // A sample carries the far-end vector plus the echo at the clk_conv edge
    // that captures its first nibble, one period after the drive edge.
    always @(posedge clk_conv) begin
        int     far_value;
        int     value;
        longint capture_ps;
        capture_ps = now_ps() + longint'(conv_period_ns * 1000.0);

        // A frame raised again on the fourth nibble starts a new sample (H2R
        // Regenerator Interface, section 1.1), which carries the sample cut
        // short once more. Each restart delays the stream by three clk_conv
        // cycles.
        if (frame_restarts > 0 && conv_count == 3) begin
            frame_restarts--;
            conv_count = 0;
            if (running) far_index = current_index;
        end

        if (conv_count == 0) begin
            far_value = 0;
            if (start_pending) begin
                start_pending = 1'b0;
                running       = 1'b1;
                far_index     = first_index;
                start_ps      = capture_ps;
            end
            if (running) begin
                if (far_index < far_total) begin
                    far_value = int'($signed(far_memory[far_index][15:0]));
                end else if (!exhausted) begin
                    exhausted = 1'b1;
                    fail("far-end vector ran out");
                end
                current_index = far_index;
                far_index     = far_index + 1;
            end
            cut_from = 0;
            while (drop_index.size() > 0 && drop_index[0] <= current_index) begin
                if (drop_index[0] == current_index) begin
                    cut_from = drop_nibble[0];
                    drops_sent++;
                end else begin
                    fail($sformatf("drop of sample %0d came after sample %0d", drop_index[0],
                                   current_index));
                end
                void'(drop_index.pop_front());
                void'(drop_nibble.pop_front());
            end
            echo_value = u_echo.echo_at(capture_ps);
            if (echo_value > echo_peak) echo_peak = echo_value;
            if (-echo_value > echo_peak) echo_peak = -echo_value;
            value = far_value + echo_value + dc_offset;
            if (value > 32767) value = 32767;
            if (value < -32768) value = -32768;
            sample = value[15:0];
        end
        #(DRIVE_DELAY_NS);
        case (conv_count)
            0: begin adc_data = sample[15:12]; adc_frame = 1'b1; end
            1: begin adc_data = sample[11:8];  adc_frame = 1'b0; end
            2: begin adc_data = sample[7:4];   adc_frame = 1'b0; end
            3: begin adc_data = sample[3:0];   adc_frame = 1'b0; end
            default: begin adc_data = 4'h0; adc_frame = 1'b0; end
        endcase

        // A frame from nibble cut_from on restarts the sample in every cycle
        // up to the next regular frame, so the sample is lost and no partial
        // sample is ever completed.
        if (cut_from >= 2 && conv_count >= cut_from - 1) adc_frame = 1'b1;
        conv_count = (conv_count + 1) % 8;
    end

endmodule
