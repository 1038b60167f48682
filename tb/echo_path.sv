// ============================================================================
// echo_path.sv : linear echo of a span's own DAC words
// ============================================================================

`timescale 1ns/1ps

module echo_path (
    input  logic        rst_n,
    input  int          word_count,
    input  logic [15:0] word_value,
    input  longint      word_time_ps
);

    localparam int  DEPTH      = 1024;
    localparam int  TAP_LIMIT  = 8;
    localparam int  PULSE_SPAN = 4;
    localparam real ROLL_OFF   = 0.5;
    localparam real PI         = 3.141592653589793;

    // Words by index, each at the rising DAC clock edge of its first nibble
    real    history_x [DEPTH];
    longint history_ps [DEPTH];
    int     newest;
    real    half_symbol_ps;

    int     tap_count;
    int     tap_delay [TAP_LIMIT];
    real    tap_gain [TAP_LIMIT];

    // Smooth causal echo with line noise, in place of the taps: each word
    // adds pulse_gain x (u / T) e^(1 - u / T) for u > 0, with u in symbols
    // past pulse_delay from its t0 and T the time constant pulse_tau
    localparam real PULSE_REACH = 20.0;

    bit     pulse_on;
    real    pulse_delay;
    real    pulse_tau;
    real    pulse_gain;
    real    noise_rms;
    longint noise_state;

    initial begin
        pulse_on    = 1'b0;
        pulse_delay = 0.0;
        pulse_tau   = 1.0;
        pulse_gain  = 0.0;
        noise_rms   = 0.0;
        noise_state = 1;
    end

    initial begin
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.6296;
        end
        half_symbol_ps = 112.0 * period_ns * 1000.0;
        newest         = -1;
        tap_count      = 0;
    end

    // A chip reset restarts the word grid
    always @(negedge rst_n) newest = -1;

    always @(word_count) begin
        newest = newest + 1;
        history_x[newest % DEPTH]  = real'($signed(word_value[15:4]));
        history_ps[newest % DEPTH] = word_time_ps;
    end

    task automatic clear_taps();
        tap_count = 0;
        pulse_on  = 1'b0;
    endtask

    task automatic add_tap(int delay, real gain);
        if (tap_count < TAP_LIMIT) begin
            tap_delay[tap_count] = delay;
            tap_gain[tap_count]  = gain;
            tap_count++;
        end
    endtask

    task automatic set_pulse(real delay_symbols, real tau_symbols, real gain, real rms, int seed);
        tap_count   = 0;
        pulse_on    = 1'b1;
        pulse_delay = delay_symbols;
        pulse_tau   = tau_symbols;
        pulse_gain  = gain;
        noise_rms   = rms;
        noise_state = longint'(seed) * 2 + 1;
    endtask

    // Uniform in (0, 1) from a 64-bit xorshift, so that the noise does not
    // depend on the simulator's seeding of $urandom
    function automatic real uniform();
        noise_state = noise_state ^ (noise_state << 13);
        noise_state = noise_state ^ (noise_state >> 7);
        noise_state = noise_state ^ (noise_state << 17);
        return (real'(noise_state[52:1]) + 0.5) / 4503599627370496.0;
    endfunction

    function automatic real gaussian();
        return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
    endfunction

    function automatic int pulse_echo_at(longint time_ps);
        real sum;
        real u;
        sum = (noise_rms > 0.0) ? noise_rms * gaussian() : 0.0;
        for (int index = newest; index >= 0 && index > newest - DEPTH; index--) begin
            u = real'(time_ps - history_ps[index % DEPTH]) / (2.0 * half_symbol_ps) - pulse_delay;
            if (u > PULSE_REACH * pulse_tau) break;
            if (u > 0.0) begin
                sum += pulse_gain * history_x[index % DEPTH] * (u / pulse_tau) * $exp(1.0 - u / pulse_tau);
            end
        end
        return int'($floor(sum + 0.5));
    endfunction

    function automatic real pulse(real tau);
        real denominator;
        real sinc;
        if (tau >= real'(PULSE_SPAN) || tau <= -real'(PULSE_SPAN)) begin
            return 0.0;
        end
        if (tau < 1.0e-9 && tau > -1.0e-9) begin
            return 1.0;
        end
        sinc        = $sin(PI * tau) / (PI * tau);
        denominator = 1.0 - (2.0 * ROLL_OFF * tau) * (2.0 * ROLL_OFF * tau);
        // The removable singularity at tau = 1 / (2 ROLL_OFF) is 0 for this
        // roll-off, since sinc is 0 there.
        if (denominator < 1.0e-9 && denominator > -1.0e-9) begin
            return (PI / 4.0) * $sin(PI / (2.0 * ROLL_OFF)) / (PI / (2.0 * ROLL_OFF));
        end
        return sinc * $cos(PI * ROLL_OFF * tau) / denominator;
    endfunction

    function automatic real word_at(int index);
        if (index < 0 || index > newest || index <= newest - DEPTH) begin
            return 0.0;
        end
        return history_x[index % DEPTH];
    endfunction

    // Filtered word sequence y[m]
    function automatic real filtered(int index);
        real sum;
        sum = 0.0;
        for (int tap = 0; tap < tap_count; tap++) begin
            sum += tap_gain[tap] * word_at(index - tap_delay[tap]);
        end
        return sum;
    endfunction

    // Echo at an ADC capture edge. Words past the newest are placed on the
    // 112-cycle grid of the newest word; with every delay at 5 or more they
    // only need words that have already been received.
    function automatic int echo_at(longint time_ps);
        real centre;
        real sum;
        int  last;
        if (pulse_on) begin
            return pulse_echo_at(time_ps);
        end
        if (newest < 0 || tap_count == 0) begin
            return 0;
        end
        centre = real'(newest) + real'(time_ps - history_ps[newest % DEPTH]) / half_symbol_ps;
        last   = int'($floor(centre)) + PULSE_SPAN;
        sum    = 0.0;
        for (int index = last - 2 * PULSE_SPAN + 1; index <= last; index++) begin
            sum += filtered(index) * pulse(centre - real'(index));
        end
        return int'($floor(sum + 0.5));
    endfunction

endmodule
