# ==============================================================================
# span.py : span receiver and transmitter at sample and symbol level
# ==============================================================================

import numpy as np

from .dfe_slicer import DfeSlicer
from .echo import EchoCanceller
from .ffe import Ffe
from .rate_conv import RateConverter
from .timing_rec import TimingRecovery
from .tx_encoder import (MODE_DATA, MODE_IDLE, MODE_TRAINING, Descrambler,
                         Transmitter)
from .viterbi import Viterbi

CYCLES_PER_SYMBOL = 224
CYCLES_PER_SLOT = 112
CYCLES_PER_ADC_SAMPLE = 115.88e6 / 2.048e6
ADC_LATENCY_CYCLES = 40
# A far-end symbol starts about 3 cycles after the end of the slot of its
# on-time sample, and its triplet follows 41 + 28 cycles later. Only the
# store model uses these times.
SYMBOL_START = 3
DECISION_DELAY = 69


class SpanSettings:
    def __init__(self, mu_echo=8, mu_ffe=10, mu_dfe=12, adapt_period=8,
                 loop_kp=4, loop_ki=6, rc_shift=0, adc_latency=ADC_LATENCY_CYCLES,
                 training_gate=True, ffe_gate=True):
        self.mu_echo = mu_echo
        self.mu_ffe = mu_ffe
        self.mu_dfe = mu_dfe
        self.adapt_period = max(adapt_period, 1)
        self.loop_kp = loop_kp
        self.loop_ki = loop_ki
        self.rc_shift = rc_shift
        self.adc_latency = adc_latency
        self.training_gate = training_gate
        self.ffe_gate = ffe_gate


class Span:
    """Receiver and transmitter of one span. adc_valid of ADC sample k is
    taken in core cycle floor(56.58 k + adc_latency), 40 by default, and
    symbol n starts in core cycle 224 n."""

    def __init__(self, settings=None, precoder_taps=None):
        self.settings = settings or SpanSettings()
        s = self.settings
        self.rate_conv = RateConverter(s.rc_shift)
        self.echo = EchoCanceller(s.mu_echo)
        self.timing = TimingRecovery(s.loop_kp, s.loop_ki)
        self.ffe = Ffe(s.mu_ffe)
        self.dfe = DfeSlicer(s.mu_dfe, s.training_gate, s.ffe_gate)
        self.viterbi = Viterbi()
        self.descrambler = Descrambler()
        self.transmitter = Transmitter(precoder_taps)
        self.mode = MODE_IDLE
        self.data_symbol = 0
        self.symbol = 0
        # (cycle, mode) of each mode change, for the store model
        self.mode_changes = []
        # model-only switch that stops the echo update, for experiments
        self.echo_hold = False
        self.switch_slot = 0
        self.trace = {"value": [], "decision": [], "error": [], "mode": [],
                      "symbol": [], "freq": [], "rc_freq": [], "echo": [], "plausible": []}
        self.line_triplets = []
        self.triplets = []
        self.triplet_cycles = []

    def _symbol(self, n, adapt, cycle):
        # the symbol's mode and adapt flags are those of the cycle that starts it
        adapt = adapt and self.timing.fresh
        q = self.ffe.sweep(adapt)
        if self.mode == MODE_TRAINING:
            value, decision, error = self.dfe.training(q, adapt)
        else:
            value, decision, error = self.dfe.data(q)
        # The decoder's clock runs only in data mode, so its survivor memory
        # keeps the symbols from before a stop.
        if self.mode == MODE_DATA:
            line = self.viterbi.decode(value)
            self.line_triplets.append(line)
            self.triplets.append(self.descrambler.descramble(line))
            self.triplet_cycles.append(cycle)
        self.ffe.set_error(error if self.dfe.plausible else None)
        self.timing.detect(value, decision, self.timing.fresh)
        trace = self.trace
        trace["value"].append(value)
        trace["decision"].append(decision)
        trace["error"].append(error)
        trace["mode"].append(self.mode)
        trace["symbol"].append(n)
        trace["freq"].append(self.timing.freq)
        trace["plausible"].append(self.dfe.plausible)

    def set_mode(self, mode):
        if mode == MODE_DATA and self.mode != MODE_DATA:
            self.data_symbol = 0
        if mode != self.mode:
            self.mode_changes.append((self.symbol * CYCLES_PER_SYMBOL, mode))
        self.mode = mode
        self.transmitter.set_mode(mode)

    def set_mu(self, mu_echo=None, mu_ffe=None, mu_dfe=None):
        if mu_echo is not None:
            self.echo.mu_echo = mu_echo
        if mu_ffe is not None:
            self.ffe.mu_ffe = mu_ffe
        if mu_dfe is not None:
            self.dfe.mu_dfe = mu_dfe

    def run(self, adc, symbols, host, echo_path=None, triplet_source=None):
        """host(n, span) is called at the start of local symbol n and may
        change the mode and step sizes, as register writes would."""
        adc = np.asarray(adc, dtype=np.int64)
        valid = np.floor(np.arange(len(adc)) * CYCLES_PER_ADC_SAMPLE
                         + self.settings.adc_latency).astype(np.int64)
        next_sample = 0
        transmit = []
        period = self.settings.adapt_period

        pending = []
        for n in range(symbols):
            before = self.mode
            self.symbol = n
            host(n, self)
            # The sample made for this symbol is not sent when it is idle.
            if self.mode == MODE_IDLE and before != MODE_IDLE and transmit:
                transmit[-1] = 0
                self.echo.history[0] = 0
            if self.mode == MODE_DATA:
                adapt = self.data_symbol % period == 0
                self.data_symbol += 1
            else:
                adapt = self.mode == MODE_TRAINING

            # Outputs of the slot 1 sweep of the last symbol reach the FFE
            # after this symbol has started, so they take its mode and flags.
            for value, half in pending:
                self.ffe.push(value)
                if half == 0:
                    self._symbol(n, adapt, n * CYCLES_PER_SYMBOL + SYMBOL_START + DECISION_DELAY)
            pending = []

            for phase in range(2):
                cycle = n * CYCLES_PER_SYMBOL + phase * CYCLES_PER_SLOT
                while next_sample < len(adc) and valid[next_sample] + 1 < cycle:
                    sample = int(adc[next_sample])
                    if echo_path is not None:
                        sample += echo_path(next_sample, transmit)
                    self.rate_conv.write(max(-32768, min(32767, sample)), valid[next_sample] + 1)
                    next_sample += 1
                received, fresh = self.rate_conv.slot(cycle)
                error = self.echo.sweep(phase, received, adapt and not self.echo_hold, fresh)
                self.trace["echo"].append(error)
                outputs = self.timing.push(error, fresh)
                if phase == 1:
                    pending = outputs
                    continue
                for value, half in outputs:
                    self.ffe.push(value)
                    if half == 0:
                        self._symbol(n, adapt, cycle + CYCLES_PER_SLOT + SYMBOL_START + DECISION_DELAY)

            self.trace["rc_freq"].append(self.rate_conv.freq)
            triplet = triplet_source(n) if triplet_source else None
            sample = self.transmitter.next_sample(triplet)
            transmit.append(sample)
            self.echo.push_sample(sample)
        return transmit
