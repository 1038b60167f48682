# ==============================================================================
# test_span.py : span receiver on a short far-end signal
# ==============================================================================

import numpy as np

from h2r.elastic_store import DISCARD, ElasticStore
from h2r.far_end import PULSE_SPAN, Channel, DacEcho, FarEnd, SparseEcho
from h2r.span import CYCLES_PER_SYMBOL, Span, SpanSettings
from h2r.tx_encoder import MODE_DATA, MODE_IDLE, MODE_TRAINING, Prbs15, payload_triplets
from h2r.viterbi import DEPTH

TRAIN = 1500
DATA = 1500


def receive(mu_echo):
    far_end = FarEnd(TRAIN, DATA, 0x1111, 0x2222)
    channel = Channel(50.0, (1.0, 0.08, -0.04), first_time=PULSE_SPAN * 3.9589 + 0.3)
    adc = channel.adc_samples(far_end.samples)
    local = payload_triplets(Prbs15(0x0707), TRAIN + DATA + 40)
    switch = TRAIN + 6

    def host(n, span):
        if n == 0:
            span.set_mode(MODE_TRAINING)
        if n == switch:
            span.set_mode(MODE_DATA)

    span = Span(SpanSettings(mu_echo=mu_echo))
    span.run(adc, TRAIN + DATA + 30, host, triplet_source=lambda n: local[n])
    return span, far_end


def payload_errors(span, far_end):
    decided = np.array(span.triplets[16:])
    payload = np.array(far_end.payload)
    best = None
    for shift in range(-20, 20):
        first = decided[max(0, shift):]
        second = payload[max(0, -shift):]
        length = min(len(first), len(second)) - 300
        errors = int(np.sum(first[300:length] != second[300:length]))
        best = errors if best is None else min(best, errors)
    return best


def test_receiver_decodes_payload():
    span, far_end = receive(15)
    assert payload_errors(span, far_end) == 0


def test_default_echo_step_spoils_data_mode():
    # The far-end signal drives the echo update as noise at MU_ECHO 8
    span, far_end = receive(8)
    assert payload_errors(span, far_end) > 100


def echo_residual(echo, symbols=2400):
    # The first training symbols after the all-ones seed are strongly
    # correlated, so the echo update waits 300 symbols at MU_ECHO 15.
    def host(n, span):
        if n == 0:
            span.set_mode(MODE_TRAINING)
        if n == 300:
            span.set_mu(mu_echo=6)

    span = Span(SpanSettings(mu_echo=15))
    span.run(np.zeros(int(symbols * 3.96) + 100, dtype=np.int64), symbols, host, echo_path=echo)
    residual = np.array(span.trace["echo"][-400:], dtype=np.float64)
    return float(np.sqrt(np.mean(residual ** 2)))


def test_smooth_echo_is_cancelled_after_the_rate_converter():
    assert echo_residual(DacEcho((5, 6, 7, 8, 9), (6.0, -2.5, 1.2, -0.6, 0.3))) < 120.0


def test_stepped_echo_is_not_cancelled():
    # The Farrow output of a held DAC step depends on where the step falls
    # between ADC samples, which drifts, so no fixed tap set matches it.
    assert echo_residual(SparseEcho()) > 500.0


def test_echo_needs_no_unsent_word():
    try:
        DacEcho((4, 6), (1.0, 0.5))
    except ValueError:
        return
    raise AssertionError("a delay within the pulse span was accepted")


def test_echo_history_holds_the_dac_samples_across_idle():
    # training 40, data 30, idle 6, data 20, idle 1, training 20
    modes = ([MODE_TRAINING] * 40 + [MODE_DATA] * 30 + [MODE_IDLE] * 6 + [MODE_DATA] * 20
             + [MODE_IDLE] + [MODE_TRAINING] * 20)
    checked = 0
    for symbols in (76, 77, 78, 96, 97, 98, 117):
        def host(n, span):
            span.set_mode(modes[n])

        span = Span(SpanSettings(mu_echo=15), precoder_taps=[0] * 19 + [0x0C0000])
        transmit = span.run(np.zeros(int(symbols * 3.96) + 100, dtype=np.int64), symbols, host)
        # transmit[j - 1] is the DAC sample of symbol j
        sent = [0] + list(transmit)
        for j in range(1, symbols):
            if modes[j] == MODE_IDLE or modes[j - 1] == MODE_IDLE:
                assert sent[j] == 0, "symbol %d" % j
        expected = [sent[symbols - k] if symbols - k >= 0 else 0 for k in range(192)]
        assert list(span.echo.history[:192]) == expected, "after %d symbols" % symbols
        checked += 1
    assert checked == 7


def stale_triplets_after_stop(discard):
    """Span in data mode on a silent line, idle for 20 symbols and back in
    data mode, with the other span reading every symbol. Each triplet is
    written with its decoder output index, and output i decides the symbol
    of output i - 16. Returns how many triplets handed out after the return
    decide symbols from before the stop."""
    stop, back, symbols = 120, 140, 240
    decoded = {}

    def host(n, span):
        if n == 0:
            span.set_mode(MODE_TRAINING)
        if n == 40:
            span.set_mode(MODE_DATA)
        if n == stop:
            span.set_mode(MODE_IDLE)
            decoded["stop"] = len(span.triplets)
        if n == back:
            span.set_mode(MODE_DATA)

    span = Span()
    span.run(np.zeros(int(symbols * 3.96) + 100, dtype=np.int64), symbols, host)
    store = ElasticStore(discard)
    events = [(cycle, 1, index) for index, cycle in enumerate(span.triplet_cycles)]
    events += [(n * CYCLES_PER_SYMBOL + 9, 0, None) for n in range(40, symbols)]
    events += [(cycle, -1, mode) for cycle, mode in span.mode_changes]
    stale = 0
    for cycle, kind, value in sorted(events):
        if kind < 0:
            store.set_mode(cycle, value)
        elif kind:
            store.write(cycle, value)
        else:
            index, ok = store.request(cycle)
            if ok and cycle > back * CYCLES_PER_SYMBOL and index - DEPTH < decoded["stop"]:
                stale += 1
    return stale


def test_span_hands_out_no_decision_from_before_a_stop():
    # The model's receive chain runs on through idle mode, so only the
    # survivor memory is stale.
    assert stale_triplets_after_stop(DISCARD) == 0
    assert stale_triplets_after_stop(0) == DEPTH
