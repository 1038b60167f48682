# ==============================================================================
# test_echo.py : echo canceller on a tail-only echo path
# ==============================================================================

import numpy as np

from h2r.echo import TAPS, EchoCanceller
from h2r.ops import rnd
from h2r.tx_encoder import MODE_TRAINING, Transmitter

SYMBOLS = 6000
MU_ECHO = 6

# echo path in tap units (2^-18 ADC counts per transmit unit)
TAIL = {94: 0.9, 95: -1.7, 190: 1.1, 191: 2.3}


def echo_path():
    path = np.zeros((2, TAPS), dtype=np.int64)
    for tap, gain in TAIL.items():
        path[0][tap] = int(gain * (1 << 18))
        path[1][tap] = int(-0.6 * gain * (1 << 18))
    return path


def converge(**options):
    path = echo_path()
    canceller = EchoCanceller(MU_ECHO, **options)
    transmitter = Transmitter()
    transmitter.set_mode(MODE_TRAINING)
    residual = []
    for symbol in range(SYMBOLS):
        for phase in range(2):
            received = rnd(int(np.dot(path[phase], canceller.history[:TAPS])), 18)
            residual.append(canceller.sweep(phase, received, True, True))
        canceller.push_sample(transmitter.next_sample())
    return canceller, path, np.array(residual[-2000:], dtype=np.float64)


def test_tail_echo_converges():
    canceller, path, residual = converge()
    assert np.sqrt(np.mean(residual ** 2)) < 20.0
    for phase in range(2):
        for tap in (95, 191):
            error = abs(int(canceller.taps[phase][tap]) - int(path[phase][tap]))
            assert error < 0.01 * abs(int(path[phase][tap]))


def test_sign_register_from_previous_sweep_fails():
    canceller, path, residual = converge(last_tap_from_previous_sweep=True)
    assert np.sqrt(np.mean(residual ** 2)) > 200.0
    error = abs(int(canceller.taps[1][95]) - int(path[1][95]))
    assert error > 0.2 * abs(int(path[1][95]))


def test_stale_error_does_not_adapt():
    canceller = EchoCanceller(MU_ECHO)
    canceller.push_sample(1024)
    canceller.sweep(0, 5000, True, False)
    canceller.sweep(0, 5000, True, True)
    assert not canceller.taps.any()
