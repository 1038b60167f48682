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
    """Silent symbols, training symbols, then data symbols of the far end's
    own payload, scrambled on the line. Samples are 12-bit transmit words,
    so one level unit is 128."""

    def __init__(self, train_symbols, data_symbols, training_seed,
                 payload_seed, precoder_taps=None, quiet_symbols=0):
        self.quiet_symbols = quiet_symbols
        self.train_symbols = train_symbols
        self.data_symbols = data_symbols
        self.transmitter = Transmitter(precoder_taps, training_seed)
        self.payload = payload_triplets(Prbs15(payload_seed), data_symbols)
        self.levels = []
        self.samples = self._run()

    def _run(self):
        training = self.quiet_symbols
        data = training + self.train_symbols
        samples = np.zeros(data + self.data_symbols, dtype=np.int64)
        self.transmitter.set_mode(MODE_TRAINING)
        for index in range(training, data):
            samples[index] = self.transmitter.next_sample()
        self.transmitter.set_mode(MODE_DATA)
        for index, triplet in enumerate(self.payload):
            samples[data + index] = self.transmitter.next_sample(triplet)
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
# Echo of the span's own DAC words
# ------------------------------------------------------------------------------
CYCLES_PER_HALF_SYMBOL = 112
# Core cycles from the start of symbol n to the rising dac_x_clk edge that
# takes the first nibble of its first word (timer cycle 36)
DAC_FIRST_NIBBLE = 34
# Core cycles from the pin capture of an ADC frame to its adc_valid
ADC_VALID_DELAY = 40
ECHO_PULSE_SPAN = 4


def echo_pulse(tau):
    """Raised cosine of roll-off 0.5 on the T/2 grid, tau in half-symbols."""
    tau = np.asarray(tau, dtype=np.float64)
    denominator = 1.0 - (2.0 * ROLL_OFF * tau) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(tau) * np.cos(np.pi * ROLL_OFF * tau) / safe
    pulse = np.where(singular, (np.pi / 4.0) * np.sinc(1.0 / (2.0 * ROLL_OFF)), pulse)
    return np.where(np.abs(tau) < ECHO_PULSE_SPAN, pulse, 0.0)


class DacEcho:
    """Echo of the DAC word sequence w[m] (two equal words x per symbol):
    y[m] = sum of g_j w[m - d_j], and e(t) = sum of y[m] p(t - t0_m) with
    t0_m = 112 m + DAC_FIRST_NIBBLE core cycles and p the T/2 raised cosine.
    ADC sample k is taken at core cycle 56.58 k, ADC_VALID_DELAY before its
    adc_valid in the span model."""

    def __init__(self, delays, gains):
        if min(delays) <= ECHO_PULSE_SPAN:
            raise ValueError("echo delays must exceed the pulse span")
        self.delays = np.asarray(delays, dtype=np.int64)
        self.gains = np.asarray(gains, dtype=np.float64)
        self.cycles_per_sample = CORE_CLOCK_HZ / ADC_RATE_HZ
        self.symbols = np.zeros(1024)
        self.known = 1

    def _sync(self, transmit):
        # symbols[j] is x[j], and transmit[j - 1] is x[j]
        count = len(transmit) + 1
        if count > len(self.symbols):
            self.symbols = np.concatenate((self.symbols, np.zeros(count + 1024)))
        if count > self.known:
            self.symbols[self.known:count] = transmit[self.known - 1:count - 1]
            self.known = count

    def value(self, time, transmit):
        centre = (time - DAC_FIRST_NIBBLE) / CYCLES_PER_HALF_SYMBOL
        last = int(np.floor(centre)) + ECHO_PULSE_SPAN
        if last < 0:
            return 0.0
        self._sync(transmit)
        index = np.arange(last - 2 * ECHO_PULSE_SPAN + 1, last + 1)
        source = index[:, None] - self.delays[None, :]
        if source.max() >= 2 * self.known:
            raise RuntimeError("echo needs a DAC word not yet sent")
        words = np.where(source >= 0, self.symbols[np.maximum(source, 0) // 2], 0.0)
        filtered = words @ self.gains
        return float(np.dot(filtered, echo_pulse(centre - index)))

    def __call__(self, index, transmit):
        return int(np.floor(self.value(index * self.cycles_per_sample, transmit) + 0.5))


class PulseEcho:
    """Echo of the DAC words through the pulse (u / tau) e^(1 - u / tau), u in
    symbols after the delay. amplitude is the pulse peak in ADC counts for a
    symbol of full-scale x (2048), shared equally by its two words."""

    def __init__(self, amplitude, time_constant, delay=1.2, reach=64):
        self.gain = amplitude / 2.0 / 2048.0
        self.time_constant = time_constant
        self.delay = delay
        self.reach = reach
        self.cycles_per_sample = CORE_CLOCK_HZ / ADC_RATE_HZ

    def value(self, time, transmit):
        last = int(np.floor((time - DAC_FIRST_NIBBLE) / CYCLES_PER_HALF_SYMBOL))
        if last < 0:
            return 0.0
        words = np.arange(max(0, last - self.reach), last + 1)
        # word m carries x of symbol m // 2, which is transmit[m // 2 - 1]
        symbols = words // 2
        sent = (symbols >= 1) & (symbols <= len(transmit))
        if not sent.any():
            return 0.0
        samples = np.asarray(transmit, dtype=np.float64)[np.where(sent, symbols - 1, 0)]
        start = words * CYCLES_PER_HALF_SYMBOL + DAC_FIRST_NIBBLE
        u = (time - start) / (2 * CYCLES_PER_HALF_SYMBOL) - self.delay
        ratio = np.maximum(u, 0.0) / self.time_constant
        pulse = ratio * np.exp(1.0 - ratio)
        return float(self.gain * np.dot(np.where(sent, samples, 0.0), pulse))

    def __call__(self, index, transmit):
        return int(np.floor(self.value(index * self.cycles_per_sample, transmit) + 0.5))


class SparseEcho:
    """Echo as a few delayed copies of the DAC word (16 x), each given as
    (gain per DAC word unit, delay in ns from the start of the word)."""

    def __init__(self, taps=((0.30, 1000.0), (0.05, 3100.0), (0.03, 7900.0))):
        self.taps = taps
        self.ns_per_sample = 1e9 / ADC_RATE_HZ
        self.ns_per_symbol = 1e9 / LOCAL_BAUD
        self.dac_delay_ns = DAC_FIRST_NIBBLE * 1e9 / CORE_CLOCK_HZ

    def __call__(self, index, transmit):
        time = index * self.ns_per_sample - self.dac_delay_ns
        echo = 0.0
        for gain, delay in self.taps:
            symbol = int(np.floor((time - delay) / self.ns_per_symbol))
            if 1 <= symbol <= len(transmit):
                echo += gain * 16 * transmit[symbol - 1]
        return int(np.floor(echo + 0.5))
