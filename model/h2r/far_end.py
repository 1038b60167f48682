# ==============================================================================
# far_end.py : far-end transmitter, line pulse and ADC channel
# ==============================================================================

import numpy as np

from .tx_encoder import (MODE_DATA, MODE_TRAINING, Prbs15, Transmitter,
                         payload_triplets)

CORE_CLOCK_HZ = 115.88e6
CYCLES_PER_SYMBOL = 224
LOCAL_BAUD = CORE_CLOCK_HZ / CYCLES_PER_SYMBOL
ADC_RATE_HZ = 16.384e6 / 8

ROLL_OFF = 0.5
PULSE_SPAN = 8
COUNTS_PER_LEVEL = 512
LEVEL_STEP = 128


# ------------------------------------------------------------------------------
# Raised-cosine pulse, truncated to +-8 symbols
# ------------------------------------------------------------------------------
def raised_cosine(tau):
    tau = np.asarray(tau, dtype=np.float64)
    denominator = 1.0 - (2.0 * ROLL_OFF * tau) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(tau) * np.cos(np.pi * ROLL_OFF * tau) / safe
    limit = (np.pi / 4.0) * np.sinc(1.0 / (2.0 * ROLL_OFF))
    pulse = np.where(singular, limit, pulse)
    return np.where(np.abs(tau) <= PULSE_SPAN, pulse, 0.0)


# ------------------------------------------------------------------------------
# Far-end symbol stream
# ------------------------------------------------------------------------------
class FarEnd:
    """Training symbols, then data symbols of the far end's own payload.
    Samples are 12-bit transmit words, so one level unit is 128."""

    def __init__(self, train_symbols, data_symbols, training_seed,
                 payload_seed, precoder_taps=None):
        self.train_symbols = train_symbols
        self.data_symbols = data_symbols
        self.transmitter = Transmitter(precoder_taps, training_seed)
        self.payload = payload_triplets(Prbs15(payload_seed), data_symbols)
        self.levels = []
        self.samples = self._run()

    def _run(self):
        samples = np.zeros(self.train_symbols + self.data_symbols, dtype=np.int64)
        self.transmitter.set_mode(MODE_TRAINING)
        for index in range(self.train_symbols):
            samples[index] = self.transmitter.next_sample()
        self.transmitter.set_mode(MODE_DATA)
        for index, triplet in enumerate(self.payload):
            samples[self.train_symbols + index] = self.transmitter.next_sample(triplet)
            self.levels.append(self.transmitter.last_level)
        return samples


# ------------------------------------------------------------------------------
# Line and ADC
# ------------------------------------------------------------------------------
class Channel:
    """Symbol k has its main cursor at ADC time first_time + k * period
    (in ADC samples). The ISI taps are at T/2 spacing, tap 0 the cursor."""

    def __init__(self, ppm, isi=(1.0,), first_time=None, noise_rms=0.0,
                 noise_seed=1):
        self.ppm = ppm
        self.isi = np.asarray(isi, dtype=np.float64)
        self.baud = LOCAL_BAUD * (1.0 + ppm * 1e-6)
        self.period = ADC_RATE_HZ / self.baud
        if first_time is None:
            first_time = PULSE_SPAN * self.period
        self.first_time = first_time
        self.noise_rms = noise_rms
        self.noise_seed = noise_seed

    def symbol_time(self, index):
        return self.first_time + index * self.period

    def sample_count(self, symbols):
        last = self.symbol_time(symbols - 1)
        tail = (PULSE_SPAN + 0.5 * (len(self.isi) - 1)) * self.period
        return int(np.floor(last + tail)) + 1

    def adc_samples(self, transmit_samples, sample_count=None):
        symbols = len(transmit_samples)
        if sample_count is None:
            sample_count = self.sample_count(symbols)
        amplitude = np.asarray(transmit_samples, dtype=np.float64) * (
            COUNTS_PER_LEVEL / LEVEL_STEP)
        time = np.arange(sample_count, dtype=np.float64)
        nearest = np.floor((time - self.first_time) / self.period).astype(np.int64)
        reach = PULSE_SPAN + len(self.isi) // 2 + 2
        signal = np.zeros(sample_count, dtype=np.float64)
        for offset in range(-reach, reach + 1):
            index = nearest - offset
            valid = (index >= 0) & (index < symbols)
            safe_index = np.clip(index, 0, symbols - 1)
            tau = (time - self.first_time) / self.period - safe_index
            response = np.zeros(sample_count, dtype=np.float64)
            for tap, gain in enumerate(self.isi):
                if gain != 0.0:
                    response += gain * raised_cosine(tau - 0.5 * tap)
            signal += np.where(valid, amplitude[safe_index] * response, 0.0)
        if self.noise_rms > 0.0:
            generator = np.random.default_rng(self.noise_seed)
            signal += generator.normal(0.0, self.noise_rms, sample_count)
        return np.clip(np.floor(signal + 0.5), -32768, 32767).astype(np.int64)


# ------------------------------------------------------------------------------
# Echo of the span's own transmitter, for model runs only
# ------------------------------------------------------------------------------
class LocalEcho:
    """Echo of the span's DAC through the hybrid, in ADC counts. x[j] is held
    from core cycle 224 j + DAC_DELAY for one symbol, and the ADC takes
    sample k at core cycle 56.58 k. The response is a smooth main pulse
    plus a slow exponential tail, both given per transmit unit."""

    DAC_DELAY = 30
    SPAN = 160
    STEPS = 64

    def __init__(self, main_gain=2.0, main_peak=0.7, tail_gain=0.08, tail_symbols=40.0):
        fine = np.arange(0, (self.SPAN + 1) * self.STEPS) / self.STEPS
        impulse = main_gain * (fine / main_peak) * np.exp(1.0 - fine / main_peak)
        impulse += tail_gain * np.exp(-fine / tail_symbols)
        impulse[fine > self.SPAN - 1] = 0.0
        # zero-order hold over one symbol
        padded = np.concatenate((np.zeros(self.STEPS), impulse))
        running = np.concatenate(([0.0], np.cumsum(padded) / self.STEPS))
        self.hold = running[self.STEPS:] - running[:-self.STEPS]
        self.cycles_per_sample = CORE_CLOCK_HZ / ADC_RATE_HZ

    def __call__(self, index, transmit):
        # transmit[j - 1] is x[j], because x[0] is the idle sample
        time = (index * self.cycles_per_sample - self.DAC_DELAY) / CYCLES_PER_SYMBOL
        newest = min(int(np.floor(time)), len(transmit))
        if newest < 1:
            return 0
        oldest = max(1, newest - self.SPAN + 2)
        symbols = np.arange(oldest, newest + 1)
        position = (time - symbols) * self.STEPS
        lower = np.floor(position).astype(np.int64)
        fraction = position - lower
        lower = np.clip(lower, 0, len(self.hold) - 2)
        gain = self.hold[lower] * (1.0 - fraction) + self.hold[lower + 1] * fraction
        samples = np.asarray(transmit[oldest - 1:newest], dtype=np.float64)
        return int(np.floor(np.dot(gain, samples) + 0.5))


class SparseEcho:
    """Echo as a few delayed copies of the DAC word (16 x), each given as
    (gain per DAC word unit, delay in ns from the start of the word)."""

    def __init__(self, taps=((0.30, 1000.0), (0.05, 3100.0), (0.03, 7900.0))):
        self.taps = taps
        self.ns_per_sample = 1e9 / ADC_RATE_HZ
        self.ns_per_symbol = 1e9 / LOCAL_BAUD
        self.dac_delay_ns = LocalEcho.DAC_DELAY * 1e9 / CORE_CLOCK_HZ

    def __call__(self, index, transmit):
        time = index * self.ns_per_sample - self.dac_delay_ns
        echo = 0.0
        for gain, delay in self.taps:
            symbol = int(np.floor((time - delay) / self.ns_per_symbol))
            if 1 <= symbol <= len(transmit):
                echo += gain * 16 * transmit[symbol - 1]
        return int(np.floor(echo + 0.5))
