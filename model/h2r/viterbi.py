# ==============================================================================
# viterbi.py : 16-state Viterbi decoder with modulo branch metrics
# ==============================================================================

from collections import deque

from .ops import asr, rnd, wrap

STATES = 16
DEPTH = 16
LEVEL = 2048


def subset_offset(folded, subset):
    return wrap(folded - (2 * subset - 15) * LEVEL, 14)


def branch_metric(folded, subset):
    return asr(abs(subset_offset(folded, subset)), 7) ** 2


def uncoded_bits(folded, subset):
    return rnd(wrap(folded - (2 * subset - 15) * LEVEL, 16), 14) % 4


def predecessor(state, b0):
    n3 = (state >> 3) & 1
    n2 = (state >> 2) & 1
    n1 = (state >> 1) & 1
    n0 = state & 1
    return (n2 << 3) | ((n1 ^ b0) << 2) | ((n0 ^ n3) << 1) | n3


def less(first, second):
    return (wrap(first - second, 16) >> 15) & 1 == 1


class Viterbi:
    """Path metrics are 16-bit and wrap. The survivor memory holds the
    choice bits and uncoded bits of the last 17 symbols, entry 0 the newest,
    and a triplet is given for every symbol, the first 16 from the reset
    contents."""

    def __init__(self):
        self.metrics = [0] * STATES
        entry = ([0] * STATES, [0] * 4)
        self.memory = deque([entry] * (DEPTH + 1), maxlen=DEPTH + 1)

    def decode(self, folded):
        metrics = [0] * 4
        uncoded = [0] * 4
        for subset in range(4):
            metrics[subset] = branch_metric(folded, subset)
            uncoded[subset] = uncoded_bits(folded, subset)

        # add, compare, select
        new_metrics = [0] * STATES
        choices = [0] * STATES
        best = 0
        for state in range(STATES):
            n3 = (state >> 3) & 1
            candidates = []
            for b0 in range(2):
                previous = predecessor(state, b0)
                candidates.append((self.metrics[previous] + metrics[2 * n3 + b0]) & 0xFFFF)
            choice = 1 if less(candidates[1], candidates[0]) else 0
            new_metrics[state] = candidates[choice]
            choices[state] = choice
            if state and less(new_metrics[state], new_metrics[best]):
                best = state
        self.metrics = new_metrics
        self.memory.appendleft((choices, uncoded))

        # traceback
        state = best
        for index in range(DEPTH + 1):
            entry_choices, entry_uncoded = self.memory[index]
            b0 = entry_choices[state]
            subset = 2 * ((state >> 3) & 1) + b0
            if index == DEPTH:
                return (entry_uncoded[subset] << 1) | b0
            state = predecessor(state, b0)
